include = ["signoff/hje_slice.limits.toml", "signoff/hje_slice.common.toml"]
design = "build/b0/src/designs/hje_slice.json"

[files]
synth = "build/b0/hje_slice/synth.v"
def = "build/b0/hje_slice/final.def"
gds = "build/b0/hje_slice/final.gds"

# POWER TARGET
# Each slice must draw less than A0's 22.3 mW on the workload.
[[goal]]
figure = "power_mw"
max = 22.3
