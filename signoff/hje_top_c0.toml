include = ["signoff/hje_top.limits.toml", "signoff/hje_top.common.toml"]
design = "build/b0/src/design.json"

[files]
synth = "build/c0/hje_top/synth.v"
def = "build/c0/hje_top/final.def"
gds = "build/c0/hje_top/final.gds"

# C0 TARGETS
# A bounding box 20% below B0's 80,204 um2, and no more power than B0's
# 105.1 mW on the workload (its own 5.09 mW and its partitions').
[[goal]]
figure = "die_area_um2"
max = 64000.0

[[goal]]
figure = "power_mw"
max = 105.1

# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan stage between clk and reg_clk passes a lockup latch on the launching clock, so that the stage holds when the tester pulses both clocks together in shift (flow/scan_lockup.tcl)"

# HARDENED PARTITIONS
[[macro]]
name = "hje_shuffle"
lef = "build/c0/hje_shuffle/views/hje_shuffle.lef"
gds = "build/c0/hje_shuffle/final.gds"
lib = { slow = "build/c0/hje_shuffle/views/hje_shuffle_slow.lib", typical = "build/c0/hje_shuffle/views/hje_shuffle_typical.lib", fast = "build/c0/hje_shuffle/views/hje_shuffle_fast.lib" }
report = "build/signoff/hje_shuffle_c0/report.json"

[[macro]]
name = "hje_slice"
lef = "build/c0/hje_slice/views/hje_slice.lef"
gds = "build/c0/hje_slice/final.gds"
lib = { slow = "build/c0/hje_slice/views/hje_slice_slow.lib", typical = "build/c0/hje_slice/views/hje_slice_typical.lib", fast = "build/c0/hje_slice/views/hje_slice_fast.lib" }
report = "build/signoff/hje_slice_c0/report.json"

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
