# FLOORPLAN
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set partition_masters {}
set pdn_script pdn_partition.tcl
set utilization 0.53
# The band between the macro rows carries every bus across the partition on
# M2 and M4 alone, so the core is nearly square to make that band taller.
set aspect_ratio 0.9
set core_margin_x 0.864
set core_margin_y 1.08
set width_step 0.864
set height_step 2.16

# MACROS
# The even banks of the eight queues form a row on the north edge and the odd
# banks one on the south edge, so that the low and high halves of a fabric
# beat each have a row of their own. A lane buffer ends each row at the east,
# where the receive side writes them. Every macro faces its pins west into the
# gap beside it.
set macro_places {}
set macro_rows {
  {north 0.03 0.95 west {
    g_queue*0*.u_queue.u_even.u_macro g_queue*1*.u_queue.u_even.u_macro
    g_queue*2*.u_queue.u_even.u_macro g_queue*3*.u_queue.u_even.u_macro
    g_queue*4*.u_queue.u_even.u_macro g_queue*5*.u_queue.u_even.u_macro
    g_queue*6*.u_queue.u_even.u_macro g_queue*7*.u_queue.u_even.u_macro
    u_rx.u_lane0_buffer.u_macro
  }}
  {south 0.03 0.95 west {
    g_queue*0*.u_queue.u_odd.u_macro g_queue*1*.u_queue.u_odd.u_macro
    g_queue*2*.u_queue.u_odd.u_macro g_queue*3*.u_queue.u_odd.u_macro
    g_queue*4*.u_queue.u_odd.u_macro g_queue*5*.u_queue.u_odd.u_macro
    g_queue*6*.u_queue.u_odd.u_macro g_queue*7*.u_queue.u_odd.u_macro
    u_rx.u_lane1_buffer.u_macro
  }}
}
set macro_step_x 0.054
set macro_step_y 0.048
set macro_halo 2.0
set macro_orients {R0 MY}
set row_min_width 14.0
# The pins are reached on M4 alone (flow/macros.tcl, pin access).
set macro_pin_cut_block {V4 0.06 0.04}
set tap_distance 25

# POWER GRID
set strap_width 0.12
# VDD and VSS straps alternate at half the pitch. Paired, their via stacks
# down to the rails took a third of the M4 tracks in one gcell column.
set strap_spacing 2.58
set strap_pitch 5.4
set strap_offset 1.0

# PINS
# Host, lanes and control face the top logic to the west. Scan takes the south
# end of that edge, nearest the top's scan ports on the die's south edge. The
# transmit pins face the notch on the east edge, with the receive pins below
# them towards the south-east corner. Both stay between the macro rows.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance 2
set pin_groups {
  {left 0.02 0.10 {scan_en scan_in* scan_out*}}
  {left 0.12 0.40 {host_valid host_credit host_data*}}
  {left 0.42 0.78 {lane_valid* lane_credit* lane0_data* lane1_data*}}
  {left 0.80 0.98 {clk rst rst_done cfg_node* cmd_* seq_* tx_done rx_done link_error
    status_sel* status_word*}}
  {right 0.48 0.66 {fab_tx_valid fab_tx_ready fab_tx_data*}}
  {right 0.32 0.47 {fab_rx_valid fab_rx_ready fab_rx_data*}}
}

# PLACEMENT
# Repair and the hold buffers add about 14% to the cells of the band, whose
# edges also take the wires that leave the macro channels.
set place_density 0.55
set port_buffer_master BUFx2_ASAP7_75t_L

# SPARES
# The transmit arbiter gets two clusters of its own beside it.
set spare_cluster {
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_share 0.025
set spare_flop_reach 25.0
set spare_clock_port clk
set spare_anchors {u_arbiter.* 2}

# SCAN
# The plan allows about 700 flops a chain; the spare flops may take a chain
# a little past that.
set scan_enable_port scan_en
set scan_chains 6
set scan_in_port scan_in
set scan_out_port scan_out
set scan_max_length 730
set sync_first_stages {*u_sync*stage1*}
# Each chain ends on a spare flop, whose D is tied low, so that its scan
# output is known from the first clock of reset on, whatever the logic holds.
set scan_last_stages {spare_*}

# CLOCK TREE
set macro_clock_pins {clk}
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 30

# REPAIR
set setup_margin 0
# Hold inside a partition reads a few ps worse in flat timing at the top.
set hold_margin 10

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set routing_adjustments {M2 0.2 M3 0.1 M4 0.1 M5 0.1}

# PICTURE
set picture_width 800
