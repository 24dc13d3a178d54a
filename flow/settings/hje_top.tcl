# FLOORPLAN
# The die is built around the partitions' outlines, read from their LEF views,
# so it follows them when they are resized. Sizes are in microns.
set macro_masters {}
set partition_masters {hje_slice hje_shuffle}
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set pdn_script top_pdn.tcl
set core_margin_x 0.864
set core_margin_y 1.08
set width_step 0.864
set height_step 2.16

# Space from the die edge to the partitions. The south and west strips hold
# the port buffers of the register, scan and host pins.
set edge_west 4.32
set edge_south 6.48
set edge_east 4.32
set edge_north 4.32

# Plain channels between partitions, checked against the channel density of
# their nets by top_channels.py. The vertical channel runs between the two
# slice columns, the others between the slice rows and under the shuffle.
# The vertical channel carries no net and is 1.728 um narrower than the
# others, which keeps the die within its area goal with the ten-entry slice
# inputs. It holds the two halos and the grid's M5 pair, and no row.
set channel_columns 6.912
set channel_rows 8.64
set channel_shuffle 8.64
set channel_max 12.0
set channel_tracks_per_um {M4 20.8 M6 15.6}
set channel_track_share 0.5

# The notch is a quarter of the die width. Its vertical edge stands
# notch_gap east of the shuffle, and its horizontal edge notch_gap below the
# shuffle's south edge, so that both pin rows get a strip for their buffers.
set notch_width_share 0.25
set notch_gap 4.32

set partition_places {
  {u_slice2 hje_slice south_west}
  {u_slice3 hje_slice south_east}
  {u_slice0 hje_slice north_west}
  {u_slice1 hje_slice north_east}
  {u_shuffle hje_shuffle notch}
}
set macro_step_x 0.054
set macro_step_y 0.048
set macro_halo 2.0
set row_min_width 14.0
set tap_distance 25

# POWER GRID
# Rails on M1 and M2 and straps on M5 where the top has rows. M9 straps and
# M8 straps at the bump pitch carry the supply from the bumps. Over each
# partition M8 straps of its own grid run at a finer pitch, and every
# crossing with a partition's M5 pin gets a stacked via whose M6 is split
# into single cuts along the M8 strap, because a memory row draws up to
# 0.34 mA per um of one 120 nm M5 pin.
set strap_m5_width 0.408                  ;# M5 is at most 480 nm wide
set strap_m5_spacing 0.096
set strap_m5_pitch 5.4
set strap_m5_offset 1.0
set strap_upper_width 1.6
set strap_m9_width 1.8                    ;# M8 and M9 are at most 2 um wide
set bump_pitch 18.0
set strap_m9_pitch 6.0                    ;# an odd fraction of the bump pitch
set bump_pad 16.0
set strap_partition_width 0.96
set strap_partition_pitch 4.0
set strap_partition_offset 0.96           ;# last slice strap 1.9 um below its pin edge
set strap_channel_width 0.544
set strap_channel_spacing 0.544
set strap_clearance 0.4
set pin_access_depth 1.5
set cut_pitch_upper {0.34 0.08}
set cut_pitch_stack 0.078
set cut_pitch_split 0.128                 ;# 74 nm between the M6 pieces, 72 nm needed
set cut_pitch_m8_m9 0.114

# PINS
# Host and results on the north part of the west edge, beside the top logic.
# The fabric pins sit on the notch's two inner edges, and the register port,
# clocks, resets and scan on the south edge. Fractions run along each edge
# from south to north or from west to east. The scan ports are free to take
# the place nearest to the chain they serve, because in the functional mode
# they keep only half a period to the tester, and the shuffle's chains end
# 300 um away at the far side of the die.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance 2
set pin_groups {
  {left 0.69 0.83 {host_in_valid host_in_ready host_in_data*}}
  {left 0.84 0.98 {res_out_valid res_out_ready res_out_data*}}
  {bottom 0.02 0.44 {scan_in* scan_out*} free}
  {bottom 0.46 0.54 {clk rst_n scan_en}}
  {bottom 0.56 0.98 {reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}}
}
set notch_pin_groups {
  {vertical 0.10 0.90 {fab_tx_valid fab_tx_ready fab_tx_data*}}
  {horizontal 0.04 0.90 {fab_rx_valid fab_rx_ready fab_rx_data*}}
}

# PLACEMENT
set place_density 0.60
set port_buffer_master BUFx2_ASAP7_75t_L

# SPARES
# The top's flops gather in the top logic, so clusters go only where they
# cover flops, and two sit beside the dispatch crossbar.
set spare_cluster {
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_share 0.021
set spare_flop_reach 25.0
set spare_clock_port clk
set spare_anchors {u_dispatch.* 2}
set spare_options {--cover}

# SCAN
# Chains 0 to 5 of the top's scan ports are the top's own; the others pass
# to the partitions.
set scan_enable_port scan_en
set scan_chains 6
set scan_in_port scan_in
set scan_out_port scan_out
set scan_max_length 720
set sync_first_stages {*u_sync*stage1*}
# A chain ends on a spare flop, whose D is tied low, so that no scan output
# is unknown after reset.
set scan_last_stages {spare_*}

# CLOCK TREE
# The partitions' clock pins are sinks of the tree, balanced by the insertion
# delays in their timing views, so none is moved onto a leaf net.
set macro_clock_pins {}
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 30

# REPAIR
# A net that crosses a partition has no buffer site for 100 um and more, and
# its routed slew came out 9% over the estimate, so the repair keeps a
# fifth of each slew and load limit in hand, after placement and again on
# the global route.
set repair_design_options {-slew_margin 20 -cap_margin 20}

# Setup is repaired to 25 ps. Sign-off's extraction took 15 ps from the
# 330 um paths between the scan ports and the shuffle, and flat timing 28 ps
# from the paths into the slices.
set setup_margin 25

# Thousands of scan paths between neighbouring flops on different clock
# branches hold by a few ps, and sign-off reads hold up to 5 ps worse than
# the layout's own timer. The top repairs to 5 ps and lets hold repair add
# up to half as many buffers as there are cells, where the default fifth ran
# out before the register port's inputs. Hold buffers on the host inputs
# took 70 ps of setup, so hold repair keeps 20 ps of setup in hand.
set hold_margin 5
set hold_repair_options {-max_buffer_percent 50 -setup_margin 20}

# ECO
# The routed top is timed on its extracted wires and repaired once more
# (flow/eco.tcl). Flat timing read hold on res_out_ready 3.8 ps worse than
# the top's own timing, since its port budgets count from a mean arrival
# among the partitions' own registers: the inputs keep 5 ps over the margin.
set eco_setup_margin 10
# Clock sinks over 45 ps of slew at the typical corner, more than 30 um from
# their leaf buffer, move to the nearest leaf whose output arrives within
# 20 ps of the sink's own clock. Sign-off's slew limit is 60 ps, and it read
# 63.6 ps at a merge flop 110 um from its leaf where the ECO's own
# extraction read 50.9 ps (run at 9913ba5), so the ECO keeps a quarter of
# the limit in hand. The nearest leaf alone put a C0 merge gate 123 ps late,
# 145 ps over the mean of the port registers at SS against a skew limit of
# 47 ps.
set eco_clock_slew {typical 45 30 20}
set eco_hold_margin 2
set eco_hold_rounds 4
set eco_passes 3
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_hold_setup_cost 15
set eco_port_hold {
  clk {host_in_* res_out_ready fab_rx_* fab_tx_ready} 5
  reg_clk {reg_req reg_write reg_addr* reg_wdata*} 5
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.2 M6 0.1 M7 0.1}

# PICTURE
set picture_width 560
