include = ["signoff/hje_shuffle.limits.toml", "signoff/hje_shuffle.common.toml"]
design = "designs/hje_shuffle.json"

[files]
synth = "build/hje_shuffle/synth.v"
def = "build/hje_shuffle/final.def"
gds = "build/hje_shuffle/final.gds"

