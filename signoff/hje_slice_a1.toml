include = ["signoff/hje_slice.limits.toml", "signoff/hje_slice.common.toml"]
design = "build/a1/src/designs/hje_slice.json"

[files]
synth = "build/a1/hje_slice/synth.v"
def = "build/a1/hje_slice/final.def"
gds = "build/a1/hje_slice/final.gds"

# METAL-ONLY CHANGE
# M1 is held on every net but those that eco/a1/hje_slice.tcl rewires. A V1 cut
# counts as an M1 change, because its landing is drawn on M1, so M1 alone
# holds V1 as well. The rewired nets whose cuts all stand where A0 had one
# show no change and are left out, since an exception must match one.
# scripts/checks/frozen_except.py derives the list from the two layouts, and
# make check-a1-frozen-except compares it with this one. The router also gave
# 2 neighbouring nets new V1 cuts on their own pins, which fail this check
# and stand in signoff/pending.
[frozen]
start = "build/hje_slice/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
except = [
  "_00161_",
  "_00162_",
  "_00163_",
  "_04183_",
  "_05464_",
  "a1_build_dropped",
  "a1_build_dropped_next",
  "a1_clear",
  "a1_status_flag",
  "a1_status_flag_n",
  "a1_status_select_low_n",
  "a1_status_word_next_0",
  "spare_12_low",
  "spare_24_low",
  "spare_25_14_scan_out",
  "spare_25_low",
]
reason = "A1 rewires spare cells of the signed-off A0 layout on V1 and above, and these are the nets whose pins it changed"
