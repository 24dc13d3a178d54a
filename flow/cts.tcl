source flow/common.tcl
load_stage 3_place
load_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# MEMORY CLOCK PINS
# The tree builder would give the macros a tree of their own that runs ahead
# of the registers. Their clock pins come off here, and each goes onto the
# leaf net of the nearest flop that shared its clock net.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e18
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {![string match SDF* [[$flop getMaster] getName]]} {
        continue
      }
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $flop
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "no flop shares the clock of [$inst getName]"
    }
    lappend memory_clocks $iterm $nearest
    $iterm disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$cts_options

foreach {iterm flop} $memory_clocks {
  set leaf [[$flop findITerm CLK] getNet]
  $iterm connect $leaf
  puts "CTS: [[$iterm getInst] getName] clocked from [$leaf getName] beside [$flop getName]"
}

# SCAN ORDER
if {[info exists scan_leaf_order] && $scan_leaf_order} {
  source flow/scan_leaf_order.tcl
}
if {[info exists scan_lockup_latches] && $scan_lockup_latches} {
  source flow/scan_lockup.tcl
}

# REPAIR
# Port delays in the constraints follow the built tree once clock_tree_built
# is set.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -corner slow > $build_dir/reports/4_cts_skew.rpt
functional_mode 1
repair_timing -setup -setup_margin $setup_margin
functional_mode 0
repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : {}}]
detailed_placement
check_placement -verbose

save_stage 4_cts
functional_mode 1
report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/reports/4_cts_setup.rpt
functional_mode 0
report_checks -path_delay min -group_path_count 5 -corner fast > $build_dir/reports/4_cts_hold.rpt
report_stage 4_cts
