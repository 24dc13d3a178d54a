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
