include = ["signoff/hje_top.limits.toml", "signoff/hje_top.common.toml"]
design = "build/a1/src/design.json"

# The top's netlist before scan is A0's, and its layout is the respin of the
# A1 top, whose GDS holds the A1 partitions.
[files]
synth = "build/hje_top/synth.v"
def = "build/a2/hje_top/final.def"
gds = "build/a2/hje_top/final.gds"

# METAL-ONLY CHANGE
# M1 is held on every net but those whose pins eco/a2/hje_top.tcl changes and
# whose M1 or V1 shapes differ from A1, as scripts/checks/frozen_except.py
# derives them and make check-a2-frozen-except compares with this list. A V1
# cut counts as an M1 change, because its landing is drawn on M1.
[frozen]
start = "build/a1/hje_top/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
except = [
  "_00001_",
  "_00004_",
  "_00005_",
  "_00006_",
  "_00007_",
  "_00008_",
  "_00010_",
  "_00011_",
  "_00012_",
  "_00014_",
  "_00016_",
  "_00017_",
  "_00018_",
  "_00020_",
  "_00022_",
  "_00023_",
  "_00024_",
  "_00025_",
  "_00026_",
  "_00027_",
  "_00029_",
  "_00030_",
  "_00031_",
  "_00032_",
  "_00334_",
  "_00335_",
  "_00337_",
  "_00339_",
  "_00340_",
  "_00341_",
  "_00342_",
  "_00343_",
  "_00344_",
  "_00346_",
  "_00347_",
  "_00348_",
  "_00349_",
  "_00351_",
  "_00353_",
  "_00355_",
  "_00357_",
  "_00358_",
  "_00359_",
  "_00360_",
  "_00361_",
  "_00363_",
  "_00367_",
  "_00368_",
  "_00369_",
  "_00370_",
  "_00372_",
  "_00373_",
  "_00374_",
  "_00375_",
  "_00378_",
  "_00379_",
  "_00380_",
  "_00383_",
  "_00384_",
  "_00385_",
  "_00386_",
  "_00387_",
  "_00388_",
  "_00389_",
  "_00390_",
  "_00391_",
  "_00392_",
  "_00393_",
  "_00394_",
  "_00395_",
  "_00396_",
  "_00397_",
  "_03784_",
  "_03788_",
  "_03789_",
  "_03790_",
  "_03791_",
  "_03792_",
  "_03793_",
  "_03796_",
  "_03798_",
  "_03902_",
  "_03904_",
  "_03905_",
  "_03930_",
  "_03931_",
  "_03932_",
  "_03933_",
  "_03934_",
  "_03935_",
  "_03936_",
  "_03937_",
  "_03938_",
  "_03940_",
  "_03943_",
  "_03944_",
  "_03948_",
  "_03950_",
  "_03951_",
  "_03952_",
  "_03953_",
  "net11671",
  "net11675",
  "net16845",
  "net2269",
  "net3253",
  "net3254",
  "net3919",
  "scan_exit_5_1",
  "scan_exit_5_10",
  "scan_exit_5_11",
  "scan_exit_5_12",
  "scan_exit_5_13",
  "scan_exit_5_14",
  "scan_exit_5_15",
  "scan_exit_5_16",
  "scan_exit_5_17",
  "scan_exit_5_18",
  "scan_exit_5_19",
  "scan_exit_5_2",
  "scan_exit_5_20",
  "scan_exit_5_21",
  "scan_exit_5_22",
  "scan_exit_5_23",
  "scan_exit_5_24",
  "scan_exit_5_25",
  "scan_exit_5_26",
  "scan_exit_5_3",
  "scan_exit_5_4",
  "scan_exit_5_5",
  "scan_exit_5_6",
  "scan_exit_5_7",
  "scan_exit_5_8",
  "scan_exit_5_9",
  "spare_17_low",
  "spare_7_low",
]
reason = "A2 restitches scan chain 5 of the A1 top and delays its exit from reg_clk with spare gates, on V1 and above, and these are the nets whose pins it changed"

# HARDENED PARTITIONS
[[macro]]
name = "hje_shuffle"
lef = "build/a1/hje_shuffle/views/hje_shuffle.lef"
gds = "build/a1/hje_shuffle/final.gds"
lib = { slow = "build/a1/hje_shuffle/views/hje_shuffle_slow.lib", typical = "build/a1/hje_shuffle/views/hje_shuffle_typical.lib", fast = "build/a1/hje_shuffle/views/hje_shuffle_fast.lib" }
report = "build/signoff/hje_shuffle_a1/report.json"

[[macro]]
name = "hje_slice"
lef = "build/a1/hje_slice/views/hje_slice.lef"
gds = "build/a1/hje_slice/final.gds"
lib = { slow = "build/a1/hje_slice/views/hje_slice_slow.lib", typical = "build/a1/hje_slice/views/hje_slice_typical.lib", fast = "build/a1/hje_slice/views/hje_slice_fast.lib" }
report = "build/signoff/hje_slice_a1/report.json"

# A1 FAULTS
# A2 keeps A1's RTL. Each fault puts back what A1 changed in the patched
# sources, and the A1 bench must fail on it.
[[fault]]
name = "a1_grant_rule_reverted"
build = '''sed -i 's/full_request\[d\] = batch_ready\[d\] && two_credits\[d\]/full_request[d] = batch_ready[d] \&\& credit_ok[d]/' build/a1/src/rtl/hje_shuffle_arbiter.sv'''
fails = "bench"

[[fault]]
name = "a1_flag_not_sticky"
build = '''perl -0pi -e 's/if \(clear\) begin\n(\s*)build_dropped <= 1.b0;/if (clear || !w_drop) begin\n$1build_dropped <= 0;/' build/a1/src/rtl/hje_slice.sv'''
fails = "bench"
