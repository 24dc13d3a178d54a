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
# The router leaves an old report in place when it finds none, so it goes
# first.
proc crowded_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}
set congestion_report $build_dir/reports/5_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
set first_crowded [crowded_edges $congestion_report]
file delete $congestion_report
estimate_parasitics -global_routing
# A level that sets repair_design_options also repairs slew and load on the
# routed estimates.
if {[info exists repair_design_options]} {
  repair_design {*}$repair_design_options
}
functional_mode 1
repair_timing -setup -setup_margin $setup_margin
functional_mode 0
repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : {}}]

# The router's setup repair is taken back whole when it costs hold slack, as
# on the B0 top's merge select (-183.8 ps kept where +22.7 ps was reached).
# Where setup still misses once hold is repaired, it is repaired once more.
functional_mode 1
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
  functional_mode 0
  repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : {}}]
}
functional_mode 0
detailed_placement

# The repairs moved and added cells, so every net is routed again. An
# incremental route gives up on crowded edges after a few passes.
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
set crowded [crowded_edges $congestion_report]

# ANTENNAS
repair_antennas
check_placement -verbose

save_stage 5_1_grt
functional_mode 1
report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/reports/5_1_grt_setup.rpt
functional_mode 0
report_stage 5_1_grt overflow 0 first_crowded_edges $first_crowded crowded_edges $crowded

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/reports/5_route_drc.rpt
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/reports/5_route_antenna.rpt]

save_stage 5_route
report_stage 5_route overflow 0 crowded_edges $crowded drc_violations $violations antenna_violations $antennas
