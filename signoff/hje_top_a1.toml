include = ["signoff/hje_top.limits.toml", "signoff/hje_top.common.toml"]
design = "build/a1/src/design.json"

# The top's own netlist and layout are copies of A0's, and its GDS holds the
# A1 partitions.
[files]
synth = "build/hje_top/synth.v"
def = "build/a1/hje_top/final.def"
gds = "build/a1/hje_top/final.gds"

# The top's A1 layout is a byte copy of A0's, which sign-off refuses as a
# frozen start (it would compare the layout with itself). Its netlist is the
# start instead, and the netlist, ports and clock tree are held to it.
[frozen]
start = "build/hje_top/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "A1 changes only the partitions, and the top's own layout is A0's"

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
# Each puts back what A1 changed in the patched sources, and the A1 bench
# must fail on it.
[[fault]]
name = "a1_grant_rule_reverted"
build = '''sed -i 's/full_request\[d\] = batch_ready\[d\] && two_credits\[d\]/full_request[d] = batch_ready[d] \&\& credit_ok[d]/' build/a1/src/rtl/hje_shuffle_arbiter.sv'''
fails = "bench"

[[fault]]
name = "a1_flag_not_sticky"
build = '''perl -0pi -e 's/if \(clear\) begin\n(\s*)build_dropped <= 1.b0;/if (clear || !w_drop) begin\n$1build_dropped <= 0;/' build/a1/src/rtl/hje_slice.sv'''
fails = "bench"
