source flow/common.tcl
# A level with ECO margins takes the routed database after its ECO stage.
set routed_stage [expr {[info exists eco_setup_margin] ? "5_2_eco" : "5_route"}]
load_stage $routed_stage
set block [ord::get_db_block]

# DRC REPAIR
# The signal nets that a violation of the last detailed route names lose
# their wires and are routed again alone, for at most three rounds. This runs
# in a session of its own, because in the routing session the router took
# the same pin access again. A violation left after that stops the level.
proc violation_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [lsort -unique [lmap item [regexp -all -inline {net:[^\s]+} $text] {string range $item 4 end}]]
}
set drc_report $build_dir/reports/${routed_stage}_drc.rpt
if {![file exists $drc_report]} {
  error "no report of the detailed route, $drc_report"
}
set violation_nets [violation_nets $drc_report]
set repair_round 0
while {[llength $violation_nets] > 0} {
  if {$repair_round == 3} {
    error "violations left after $repair_round rounds of repair, on [join $violation_nets { }]"
  }
  incr repair_round
  if {$repair_round == 1} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    foreach {layer adjustment} $routing_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set rerouted {}
  global_route -start_incremental
  foreach name $violation_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
  global_route -end_incremental
  set drc_report $build_dir/reports/6_repair_drc.rpt
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $drc_report
  set violation_nets [violation_nets $drc_report]
  puts "DRC REPAIR: round $repair_round routed [join $rerouted { }] again, [detailed_route_num_drvs] violations left"
}

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage 6_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# PARASITICS AND TIMING
# One extraction serves both corners, since the kit has one set of rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
# The constraints are read on the extracted wires, so that the port budgets
# count from the mean arrival on them, as in the ECO stage and in sign-off.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
functional_mode 1
report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/reports/6_final_setup.rpt
functional_mode 0
report_checks -path_delay min -group_path_count 5 -corner fast > $build_dir/reports/6_final_hold.rpt
report_stage 6_final
