include = ["signoff/hje_top.limits.toml", "signoff/hje_top.common.toml"]
design = "build/b0/src/design.json"

# The top's netlist before scan is B0's, and its layout is the respin of the
# B0 top.
[files]
synth = "build/b0/hje_top/synth.v"
def = "build/b1/hje_top/final.def"
gds = "build/b1/hje_top/final.gds"

# POWER TARGET
[[goal]]
figure = "power_mw"
max = 150.0

# METAL-ONLY CHANGE
# M1 is held on every net but those whose pins eco/b1/hje_top.tcl changes and
# whose M1 or V1 shapes differ from B0, as scripts/checks/frozen_except.py
# derives them and make check-b1-frozen-except compares with this list. A V1
# cut counts as an M1 change, because its landing is drawn on M1.
[frozen]
start = "build/b0/hje_top/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
except = [
  "_00001_",
  "_00002_",
  "_00003_",
  "_00004_",
  "_00007_",
  "_00008_",
  "_00009_",
  "_00010_",
  "_00011_",
  "_00012_",
  "_00013_",
  "_00015_",
  "_00016_",
  "_00018_",
  "_00019_",
  "_00020_",
  "_00021_",
  "_00022_",
  "_00023_",
  "_00024_",
  "_00026_",
  "_00027_",
  "_00028_",
  "_00029_",
  "_00032_",
  "_00332_",
  "_00333_",
  "_00334_",
  "_00335_",
  "_00336_",
  "_00341_",
  "_00342_",
  "_00344_",
  "_00345_",
  "_00347_",
  "_00350_",
  "_00351_",
  "_00353_",
  "_00355_",
  "_00356_",
  "_00357_",
  "_00358_",
  "_00359_",
  "_00360_",
  "_00361_",
  "_00362_",
  "_00367_",
  "_00369_",
  "_00371_",
  "_00374_",
  "_00375_",
  "_00376_",
  "_00377_",
  "_00379_",
  "_00383_",
  "_00384_",
  "_00385_",
  "_00388_",
  "_00390_",
  "_00391_",
  "_00392_",
  "_00393_",
  "_00394_",
  "_00395_",
  "_00396_",
  "_03784_",
  "_03788_",
  "_03793_",
  "_03795_",
  "_03797_",
  "_03798_",
  "_03902_",
  "_03903_",
  "_03904_",
  "_03905_",
  "_03911_",
  "_03931_",
  "_03932_",
  "_03934_",
  "_03936_",
  "_03938_",
  "_03941_",
  "_03942_",
  "_03943_",
  "_03944_",
  "_03947_",
  "_03948_",
  "_03949_",
  "_03950_",
  "_03952_",
  "_03953_",
  "net2214",
  "net2216",
  "net2222",
  "net2232",
  "net2244",
  "net2245",
  "scan_entry_5_1",
  "scan_entry_5_2",
  "scan_entry_5_3",
  "scan_entry_5_4",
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
  "scan_exit_5_27",
  "scan_exit_5_28",
  "scan_exit_5_29",
  "scan_exit_5_3",
  "scan_exit_5_30",
  "scan_exit_5_31",
  "scan_exit_5_32",
  "scan_exit_5_33",
  "scan_exit_5_34",
  "scan_exit_5_35",
  "scan_exit_5_36",
  "scan_exit_5_37",
  "scan_exit_5_38",
  "scan_exit_5_4",
  "scan_exit_5_5",
  "scan_exit_5_6",
  "scan_exit_5_7",
  "scan_exit_5_8",
  "scan_exit_5_9",
  "spare_15_low",
  "spare_22_low",
  "spare_7_14_scan_out",
  "spare_7_low",
]
reason = "B1 restitches scan chain 5 of the B0 top and delays its exit from reg_clk with spare gates, on V1 and above, and these are the nets whose pins it changed"

# HARDENED PARTITIONS
[[macro]]
name = "hje_shuffle"
lef = "build/b0/hje_shuffle/views/hje_shuffle.lef"
gds = "build/b0/hje_shuffle/final.gds"
lib = { slow = "build/b0/hje_shuffle/views/hje_shuffle_slow.lib", typical = "build/b0/hje_shuffle/views/hje_shuffle_typical.lib", fast = "build/b0/hje_shuffle/views/hje_shuffle_fast.lib" }
report = "build/signoff/hje_shuffle_b0/report.json"

[[macro]]
name = "hje_slice"
lef = "build/b0/hje_slice/views/hje_slice.lef"
gds = "build/b0/hje_slice/final.gds"
lib = { slow = "build/b0/hje_slice/views/hje_slice_slow.lib", typical = "build/b0/hje_slice/views/hje_slice_typical.lib", fast = "build/b0/hje_slice/views/hje_slice_fast.lib" }
report = "build/signoff/hje_slice_b0/report.json"

# B0 TESTS
# Every gated memory wrapper against a reference memory, beside the engine
# held in reset. Sign-off runs extra benches in coverage and mutants only, so
# these runs count there and not in the bench check.
[[extra_bench]]
top = "hje_b0_top_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/hje_tb_pkg.sv", "b0/tb/hje_b0_pkg.sv",
         "b0/tb/hje_b0_gate_check.sv", "b0/tb/hje_b0_rf_test.sv", "b0/tb/hje_b0_sram_test.sv",
         "b0/tb/hje_b0_top_tb.sv"]
plusargs = ["+test=memories +seed=1", "+test=memories +seed=2"]

# B0 FAULTS
# Each undoes one B0 change in the assembled sources, and the benches must
# fail on it.
[[fault]]
name = "b0_grant_rule_a0"
build = '''sed -i 's/full_request\[d\] = batch_ready\[d\] && two_credits\[d\]/full_request[d] = batch_ready[d] \&\& credit_ok[d]/' build/b0/src/rtl/hje_shuffle_arbiter.sv'''
fails = "bench"

[[fault]]
name = "b0_flag_not_sticky"
build = '''perl -0pi -e 's/if \(clear\) begin\n(\s*)build_dropped <= 1.b0;/if (clear || !w_drop) begin\n$1build_dropped <= 0;/' build/b0/src/rtl/hje_slice.sv'''
fails = "bench"

[[fault]]
name = "b0_read_gate_on_write_enable"
build = '''perl -0pi -e 's/(u_read_icg \(\n\s*\.clk\s*\(clk\),\n\s*\.enable\s*)\(ren\)/$1(wen)/' build/b0/src/rtl/hje_rf_128x64.sv'''
fails = "bench"
