source flow/common.tcl
load_stage 3_1_place_global
load_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# REPAIR AND LEGALIZE
# Every port gets a buffer of its own beside its pin, scan inputs included now
# that they are joined.
buffer_ports -buffer_cell $port_buffer_master
estimate_parasitics -placement
repair_design {*}[expr {[info exists repair_design_options] ? $repair_design_options : {}}]
detailed_placement
functional_mode 1
repair_timing -setup -setup_margin $setup_margin
functional_mode 0
detailed_placement
improve_placement
check_placement -verbose

# Legal cells touch their rails, so the grid is checked here, every cell
# and macro pin included.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "the $net grid is not connected"
  }
}

save_stage 3_place
write_def $build_dir/3_place.def
functional_mode 1
report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/reports/3_place_setup.rpt
functional_mode 0
report_stage 3_place
