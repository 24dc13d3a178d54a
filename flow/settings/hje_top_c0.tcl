source flow/settings/hje_top.tcl
set level hje_top

# FLOORPLAN
set partition_views build/c0/%s/views

# The east and north strips carry no pins. The east strip keeps the core
# margin and the slices' halo, and the shuffle stands 72 nm inside the
# core's north edge, with its halo beyond the core.
set edge_east 2.16
set edge_north 1.152

# The channels keep two halos and a band of rows for repeaters, above the
# channel-density bound of 4.05 um for nets that cross over the cells. The
# M8 straps run at the bump pitch and must keep clear of the channels' M6
# pairs and of the slices' pin edges. A strap 2.42 um from the middle of a
# pair left no room for the stacked vias from its VDD strap to M9 (the top
# read 4.3% of drop there), and B0 keeps 2.88 um. Horizontal channels of
# 8.304 and 7.824 um keep 3.12 and 2.90 um, with the straps 0.21 um clear of
# every band.
set channel_columns 6.48
set channel_rows 8.304
set channel_shuffle 7.824

# SCAN
set scan_leaf_order 1
# Chains 4 and 5 pass between clk and reg_clk, whose trees differ by about
# 240 ps at FF: each such stage goes through a lockup latch.
set scan_lockup_latches 1

# REPAIR
# No sign-off limit asks for crosstalk. On C0's narrower channels the
# router's cures of nets that switching neighbours may slow took 22,509
# buffers after global routing, where B0 flagged 76 pins, so they are off.
set crosstalk_repair 0

# ECO
# The leaf order starts chain 1 on a gated merge flop whose clock comes
# 50 ps after the flops' mean, and flat timing, whose port budgets count from
# the mean over the partitions' flops too, read its scan input 6.4 ps short
# of hold. The scan inputs keep 12 ps over the margin.
lappend eco_port_hold clk {scan_in*} 12
# Flat timing read scan_out[20], which u_slice1's last stage drives across
# the die, 8.9 ps short of setup in the func mode, where the top's own run
# read +10 ps: flat timing counts the budget from the mean over the
# partitions' flops as well. The scan outputs' budget is half the period,
# 472 ps, and the ECO repairs them to 492 ps.
lappend eco_port_setup clk {scan_out*} 492
