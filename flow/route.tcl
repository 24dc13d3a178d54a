source flow/common.tcl
load_stage 4_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# An overflow stops the run here; no layout goes to detailed routing with one.
# Edges that only exceed the adjusted capacity are counted for the records.
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose
set crowded_edges [regexp -all {violation type} [read [set handle [open $build_dir/reports/5_congestion.rpt]]]]
close $handle
estimate_parasitics -global_routing
functional_mode 1
repair_timing -setup -setup_margin $setup_margin
functional_mode 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
save_stage 5_1_grt
functional_mode 1
report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/reports/5_1_grt_setup.rpt
functional_mode 0
report_stage 5_1_grt overflow 0 crowded_edges $crowded_edges

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/reports/5_route_drc.rpt
set violations [detailed_route_num_drvs]
check_antennas -report_file $build_dir/reports/5_route_antenna.rpt

save_stage 5_route
report_stage 5_route overflow 0 crowded_edges $crowded_edges drc_violations $violations
