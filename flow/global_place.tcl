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
# The run stops on an endpoint without a constraint, on a macro that is
# unplaced, off the grid, outside the core or on another, and on a cell that
# is not tied to both supplies.
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "illegal macro $name: [$inst getPlacementStatus]"
    incr illegal
  }
  if {$x % $grid || $y % $grid} {
    puts "illegal macro $name: off the manufacturing grid"
    incr illegal
  }
  if {[info exists macro_orients] && [$inst getOrient] ni $macro_orients} {
    puts "illegal macro $name: orientation [$inst getOrient]"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal macro $name: outside the core"
    incr illegal
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      puts "illegal macro $name: overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal > 0} {
  error "$illegal macro faults"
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
