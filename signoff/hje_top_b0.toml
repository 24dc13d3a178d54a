include = ["signoff/hje_top.limits.toml", "signoff/hje_top.common.toml"]
design = "build/b0/src/design.json"

[files]
synth = "build/b0/hje_top/synth.v"
def = "build/b0/hje_top/final.def"
gds = "build/b0/hje_top/final.gds"

# POWER TARGET
[[goal]]
figure = "power_mw"
max = 150.0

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
