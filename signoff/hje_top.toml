include = ["signoff/hje_top.limits.toml", "signoff/hje_top.common.toml"]
design = "design.json"

[files]
synth = "build/hje_top/synth.v"
def = "build/hje_top/final.def"
gds = "build/hje_top/final.gds"

# HARDENED PARTITIONS
[[macro]]
name = "hje_shuffle"
lef = "build/hje_shuffle/views/hje_shuffle.lef"
gds = "build/hje_shuffle/final.gds"
lib = { slow = "build/hje_shuffle/views/hje_shuffle_slow.lib", typical = "build/hje_shuffle/views/hje_shuffle_typical.lib", fast = "build/hje_shuffle/views/hje_shuffle_fast.lib" }

[[macro]]
name = "hje_slice"
lef = "build/hje_slice/views/hje_slice.lef"
gds = "build/hje_slice/final.gds"
lib = { slow = "build/hje_slice/views/hje_slice_slow.lib", typical = "build/hje_slice/views/hje_slice_typical.lib", fast = "build/hje_slice/views/hje_slice_fast.lib" }

# BUILD RATE
# The receive side fed by seven remote nodes at every lane-buffer credit,
# alone and beside this node's own stream. A run passes on its checks of
# every tuple, whatever the rate. make check-build-rate judges the figures.
[[extra_bench]]
top = "hje_rate_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/hje_tb_pkg.sv", "tb/hje_rate_fabric.sv", "tb/hje_rate_tb.sv"]
plusargs = ["+test=build_rate +seed=1", "+test=build_rate +seed=2", "+test=build_rate +seed=3",
            "+test=build_rate_mixed +seed=1", "+test=build_rate_mixed +seed=2", "+test=build_rate_mixed +seed=3"]
