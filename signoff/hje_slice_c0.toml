include = ["signoff/hje_slice.limits.toml", "signoff/hje_slice.common.toml"]
design = "build/b0/src/designs/hje_slice.json"

[files]
synth = "build/c0/hje_slice/synth.v"
def = "build/c0/hje_slice/final.def"
gds = "build/c0/hje_slice/final.gds"

# C0 TARGETS
# The outline of the C0 plan (B0: 10,903 um2), and no more power than B0's
# slice on the workload (14.765 mW).
[[goal]]
figure = "die_area_um2"
max = 8400.0

[[goal]]
figure = "power_mw"
max = 14.765

# B0 TESTS
# The dropped-build flag of the base RTL, and both gated SRAM wrappers against
# a reference memory beside the slice.
[[extra_bench]]
top = "hje_b0_slice_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/hje_tb_pkg.sv", "b0/tb/hje_b0_pkg.sv",
         "b0/tb/hje_b0_gate_check.sv", "b0/tb/hje_b0_sram_test.sv", "b0/tb/hje_b0_slice_tb.sv"]
plusargs = ["+test=memories", "+test=drop_flag", "+test=random +seed=1", "+test=random +seed=2"]
