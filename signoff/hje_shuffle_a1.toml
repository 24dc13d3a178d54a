include = ["signoff/hje_shuffle.limits.toml", "signoff/hje_shuffle.common.toml"]
design = "build/a1/src/designs/hje_shuffle.json"

[files]
synth = "build/a1/hje_shuffle/synth.v"
def = "build/a1/hje_shuffle/final.def"
gds = "build/a1/hje_shuffle/final.gds"

# METAL-ONLY CHANGE
# M1 is held on every net but those that eco/a1/hje_shuffle.tcl rewires. A V1 cut
# counts as an M1 change, because its landing is drawn on M1, so M1 alone
# holds V1 as well. The rewired nets whose cuts all stand where A0 had one
# show no change and are left out, since an exception must match one.
# scripts/checks/frozen_except.py derives the list from the two layouts, and
# make check-a1-frozen-except compares it with this one. The router also gave
# 29 neighbouring nets new V1 cuts on their own pins, which fail this check
# and stand in signoff/pending.
[frozen]
start = "build/hje_shuffle/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
except = [
  "_00098_",
  "_00099_",
  "_00101_",
  "_00102_",
  "_00104_",
  "_00107_",
  "_00108_",
  "_00110_",
  "_00111_",
  "_00113_",
  "_00114_",
  "_00116_",
  "_00117_",
  "_00119_",
  "_00120_",
  "_16567_",
  "_16569_",
  "_16570_",
  "_16572_",
  "_16573_",
  "_16575_",
  "_16577_",
  "_16578_",
  "a1_credits_below_two[0]",
  "a1_credits_below_two[1]",
  "a1_credits_below_two[2]",
  "a1_credits_below_two[3]",
  "a1_credits_below_two[4]",
  "a1_credits_below_two[5]",
  "a1_credits_below_two[6]",
  "a1_credits_below_two[7]",
  "spare_16_low",
  "spare_22_low",
  "spare_30_low",
  "spare_31_low",
]
reason = "A1 rewires spare cells of the signed-off A0 layout on V1 and above, and these are the nets whose pins it changed"
