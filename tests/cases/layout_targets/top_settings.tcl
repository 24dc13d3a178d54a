set macro_masters {}
set partition_masters {case_block}
set utilization 0.53
set core_margin_x 0.864
set core_margin_y 1.08
set partition_places {
  {u_west case_block south_west}
  {u_east case_block south_east}
}
set macro_step_x 0.054
set macro_step_y 0.048
set macro_halo 2.0
set channel_max 12.0
set pin_groups {
  {left 0.0 1.0 {clk scan_in* scan_out*}}
}
set notch_pin_groups {}
set scan_chains 6
set scan_max_length 720
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {u_sync*stage1*}
set min_routing_layer M2
set max_routing_layer M7
