include = ["signoff/hje_slice.limits.toml", "signoff/hje_slice.common.toml"]
design = "build/b0/src/designs/hje_slice.json"

[files]
synth = "build/b0/hje_slice/synth.v"
def = "build/b0/hje_slice/final.def"
gds = "build/b0/hje_slice/final.gds"

# POWER TARGET
# Each slice must draw less than A0's 22.3 mW on the workload.
[[goal]]
figure = "power_mw"
max = 22.3

# B0 TESTS
# The dropped-build flag of the base RTL, and both gated SRAM wrappers against
# a reference memory beside the slice.
[[extra_bench]]
top = "hje_b0_slice_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/hje_tb_pkg.sv", "b0/tb/hje_b0_pkg.sv",
         "b0/tb/hje_b0_gate_check.sv", "b0/tb/hje_b0_sram_test.sv", "b0/tb/hje_b0_slice_tb.sv"]
plusargs = ["+test=memories", "+test=drop_flag", "+test=random +seed=1", "+test=random +seed=2"]
