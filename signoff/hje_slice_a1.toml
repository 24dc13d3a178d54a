include = ["signoff/hje_slice.limits.toml", "signoff/hje_slice.common.toml"]
design = "build/a1/src/designs/hje_slice.json"

[files]
synth = "build/a1/hje_slice/synth.v"
def = "build/a1/hje_slice/final.def"
gds = "build/a1/hje_slice/final.gds"

# METAL-ONLY CHANGE
# The rewired pins take new V1 vias, which the layer list would count as M1
# changes, so M1 is held by the layer comparison of the two GDS files instead.
[frozen]
start = "build/hje_slice/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "A1 rewires spare cells of the signed-off A0 layout on V1 and above"
