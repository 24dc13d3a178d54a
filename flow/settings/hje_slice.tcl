# FLOORPLAN
set macro_masters {fakeram_256x128 fakeram7_128x64}
set partition_masters {}
set pdn_script pdn_partition.tcl
set utilization 0.53
set aspect_ratio 0.9
set core_margin_x 0.864
set core_margin_y 1.08
set width_step 0.864
set height_step 2.16

# MACROS
# The banks sit against the west and east edges with their pins facing the
# logic between them, and the stash in the middle of the south edge.
set macro_places {
  {gen_bank*0*.u_bank.u_macro west south east}
  {gen_bank*1*.u_bank.u_macro east south west}
  {u_stash.u_macro 0.5 south west}
}
set macro_rows {}
set macro_step_x 0.054
set macro_step_y 0.048
set macro_halo 2.0
set macro_orients {R0 MY}
set row_min_width 14.0
set tap_distance 25

# POWER GRID
set strap_width 0.12
# VDD and VSS straps alternate at half the pitch, so that their via stacks
# down to the rails do not share a gcell column.
set strap_spacing 2.58
set strap_pitch 5.4
set strap_offset 1.0

# PINS
# Every pin faces the top logic to the north.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance 2
set pin_groups {
  {top 0.02 0.46 {clk rst join_clear in_valid* in_credit in0_data* in1_data*}}
  {top 0.48 0.80 {match_valid match_credit match_data*}}
  {top 0.82 0.98 {rst_done idle status_sel* status_word* scan_en scan_in* scan_out*}}
}

# PLACEMENT
# The logic has room to spread between the banks, which keeps the strap
# columns of the grid from crowding.
set place_density 0.50
set port_buffer_master BUFx2_ASAP7_75t_L

# SPARES
# Stage W of the build pipeline gets two clusters of its own beside it.
set spare_cluster {
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
# Hold and clock buffers dilute the spares after placement, so the plan
# starts at 3% to end above 2% of the final instances.
set spare_share 0.03
set spare_flop_reach 25.0
set spare_clock_port clk
set spare_anchors {w_* 2}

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
