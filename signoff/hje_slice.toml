include = ["signoff/hje_slice.limits.toml", "signoff/hje_slice.common.toml"]
design = "designs/hje_slice.json"

[files]
synth = "build/hje_slice/synth.v"
def = "build/hje_slice/final.def"
gds = "build/hje_slice/final.gds"

