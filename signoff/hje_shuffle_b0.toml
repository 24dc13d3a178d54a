include = ["signoff/hje_shuffle.limits.toml", "signoff/hje_shuffle.common.toml"]
design = "build/b0/src/designs/hje_shuffle.json"

[files]
synth = "build/b0/hje_shuffle/synth.v"
def = "build/b0/hje_shuffle/final.def"
gds = "build/b0/hje_shuffle/final.gds"

# POWER TARGET
[[goal]]
figure = "power_mw"
max = 65.0
