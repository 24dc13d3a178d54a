include = ["signoff/hje_shuffle.limits.toml", "signoff/hje_shuffle.common.toml"]
design = "build/a1/src/designs/hje_shuffle.json"

[files]
synth = "build/a1/hje_shuffle/synth.v"
def = "build/a1/hje_shuffle/final.def"
gds = "build/a1/hje_shuffle/final.gds"

# METAL-ONLY CHANGE
# The rewired pins take new V1 vias, which the layer list would count as M1
# changes, so M1 is held by the layer comparison of the two GDS files instead.
[frozen]
start = "build/hje_shuffle/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "A1 rewires spare cells of the signed-off A0 layout on V1 and above"
