source flow/common.tcl
load_stage 2_floorplan
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# SPARES AND SCAN
source flow/spares.tcl
source flow/scan.tcl
global_connect

# CHECKS
# The run stops on an endpoint without a constraint and on a cell that is
# not tied to both supplies.
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr unsupplied
    }
  }
}
if {$unsupplied > 0} {
  error "$unsupplied supply pins are unconnected"
}

save_stage 3_1_place_global
write_def $build_dir/3_1_place_global.def
write_verilog $build_dir/3_1_place_global.v
report_stage 3_1_place_global
