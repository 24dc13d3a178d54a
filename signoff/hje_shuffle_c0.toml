include = ["signoff/hje_shuffle.limits.toml", "signoff/hje_shuffle.common.toml"]
design = "build/b0/src/designs/hje_shuffle.json"

[files]
synth = "build/c0/hje_shuffle/synth.v"
def = "build/c0/hje_shuffle/final.def"
gds = "build/c0/hje_shuffle/final.gds"

# C0 TARGETS
# The outline of the C0 plan (B0: 14,342 um2), and no more power than B0's
# shuffle on the workload (40.93 mW).
[[goal]]
figure = "die_area_um2"
max = 13300.0

[[goal]]
figure = "power_mw"
max = 40.93

# B0 TESTS
# The A1 grant rule of the base RTL at K = 2 and K = 4, the lane buffers'
# release order, and both gated register file wrappers against a reference
# memory beside the partition.
[[extra_bench]]
top = "hje_b0_shuffle_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/hje_tb_pkg.sv", "b0/tb/hje_b0_pkg.sv",
         "b0/tb/hje_b0_gate_check.sv", "b0/tb/hje_b0_rf_test.sv", "b0/tb/hje_b0_shuffle_tb.sv"]
plusargs = ["+test=memories", "+test=last_credit", "+test=flush +credits=2 +seed=1",
            "+test=flush +credits=2 +seed=2", "+test=flush +credits=4 +seed=3",
            "+test=receive +seed=1", "+test=receive +seed=2"]
