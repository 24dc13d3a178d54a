source flow/common.tcl
load_stage 5_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO ON THE ROUTED DATABASE
# The routed layout is timed on its extracted wires, as the final stage
# times it, and the paths that miss the level's ECO margins get cells by the
# same repairs as before routing. Only the new and resized cells move, and
# only the nets whose pins changed or moved are routed again.
#
# The settings give eco_setup_margin and eco_hold_margin in ps, and may give
# eco_port_hold: for a clock, the inputs that must keep extra hold over the
# margin, and how many ps, and eco_port_setup: for a clock, the outputs
# and the maximum output delay in ps that setup repair works to. Flat
# timing, with the partitions' own clock trees
# in place of their views, reads the ports' budgets from another mean
# arrival than the level's own timing does.
# The constraints are read once the extracted wires are in, so that the
# port budgets count from the mean arrival on those wires, as in sign-off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/reports/5_2_eco_before.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

proc eco_figures {} {
  functional_mode 1
  set setup [worst_slack -max -corner slow]
  functional_mode 0
  set hold [worst_slack -min -corner fast]
  return [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}
puts "ECO: before, [eco_figures]"

# The cells and their pins before a pass's repairs, to find what changed
proc snapshot {} {
  global block before net_pins
  set before [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    dict set before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set net_pins [$net getName] [lsort $pins]
  }
}
snapshot
global_route -start_incremental

# CLOCK SLEW
# The tree builder can hang a sink tens of microns away on a leaf net, whose
# wire then slows the slew at every sink of that leaf. Each clock sink over
# the slew limit at the settings' corner, and farther from its driver than
# the settings' reach, moves to the nearest leaf buffer that is fed from the
# same clock root: the port or the same clock gate.
proc clock_root {inst} {
  # Up through the buffers to the cell or port that starts the branch
  for {set depth 0} {$depth < 40} {incr depth} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return "[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "port:[$net getName]"
    }
    set inst $driver
  }
  error "no clock root above [$inst getName]"
}
proc pin_slew {pin corner} {
  set text [sta::with_output_to_variable report { report_slews -corner $corner $pin }]
  if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $report -> rise fall]} {
    error "no slew read at [get_full_name $pin]: $report"
  }
  return [expr {max($rise, $fall)}]
}
set clock_moves 0
if {[info exists eco_clock_slew]} {
  lassign $eco_clock_slew slew_corner slew_limit reach_um arrival_window
  set reach [expr {$reach_um * $dbu}]
  # Leaf buffers by root: a leaf drives registers or gates, not buffers.
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    dict lappend leaves [clock_root $inst] $inst
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set root [clock_root [$driver getInst]]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      # A buffer on a leaf carries a branch of its own, which may hold the
      # nearest leaf, and moving it there would close a loop.
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set slew [pin_slew $pin $slew_corner]
      lassign [$iterm getAvgXY] found x y
      if {$slew <= $slew_limit || abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
        continue
      }
      set best ""
      set best_distance 1e18
      if {$arrival_window ne ""} {
        set arrival [get_property $pin arrival_max_rise]
      }
      foreach leaf [dict get $leaves $root] {
        if {$arrival_window ne "" && $leaf ne [$driver getInst]} {
          set leaf_arrival [get_property [get_pins "[$leaf getName]/Y"] arrival_max_rise]
          if {abs($leaf_arrival - $arrival) > $arrival_window} {
            continue
          }
        }
        lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set target [[$best findITerm Y] getNet]
      if {$target eq $net} {
        puts "ECO: [get_full_name $pin] has [format %.1f $slew] ps of slew and no nearer leaf"
        continue
      }
      $iterm disconnect
      $iterm connect $target
      incr clock_moves
      puts [format "ECO: %s (%.1f ps at %s, %.1f um from its leaf) moves to %s, %.1f um away" \
        [get_full_name $pin] $slew $slew_corner [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] \
        [$best getName] [expr {$best_distance / $dbu}]]
    }
  }
}
if {[info exists eco_port_hold]} {
  # The extra port hold is a lower minimum input delay while the repair
  # runs, with the clock and reference of the level's constraints; the
  # final stage reads the constraints afresh.
  foreach {clock_name patterns extra} $eco_port_hold {
    set ports [get_ports $patterns]
    set_input_delay {*}[at_mean_arrival $clock_name] -min [expr {-$extra}] $ports
    puts "ECO: [llength $ports] inputs of $clock_name keep $extra ps of hold over the margin"
  }
}
if {[info exists eco_port_setup]} {
  # For outputs, the settings give the maximum output delay that the setup
  # repair works to, above the constraints' budget; the final stage reads
  # the constraints afresh.
  foreach {clock_name patterns delay} $eco_port_setup {
    set ports [get_ports $patterns]
    set_output_delay {*}[at_mean_arrival $clock_name] -max $delay $ports
    puts "ECO: [llength $ports] outputs of $clock_name are repaired to an output delay of $delay ps"
  }
}
if {[info exists eco_opt_config]} {
  set_opt_config {*}$eco_opt_config
}
functional_mode 1
repair_timing -setup -setup_margin $eco_setup_margin
functional_mode 0

# HOLD
# The hold repair put hundreds of buffers on shared fan-out to mend a single
# endpoint, so the ECO mends each endpoint that misses the margin on its own
# pin: a buffer before the pin, placed beside it, while the endpoint keeps
# its setup margin in both modes: up to eco_hold_rounds rounds a pass, and up
# to eco_passes passes while an endpoint misses hold on the routed wires.
proc hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin - 1e-6}] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend misses [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $misses
}
proc setup_slack {pin} {
  functional_mode 1
  set func [get_property $pin slack_max]
  functional_mode 0
  return [expr {min($func, [get_property $pin slack_max])}]
}
# Each pass mends hold on the pass's wires, routes the changed nets and
# extracts again, since a new buffer's own wire shows only once routed.
proc mend_hold {} {
  global block dbu eco_hold_margin eco_hold_rounds eco_hold_buffer eco_setup_margin eco_hold_setup_cost
  global hold_buffers hold_left
  for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set misses [hold_misses $eco_hold_margin]
    if {[llength $misses] == 0} {
      break
    }
    set hold_left {}
    foreach miss $misses {
      lassign $miss pin slack
      set name [get_full_name $pin]
      if {[get_property $pin is_port]} {
        lappend hold_left "$name (an output port)"
        continue
      }
      if {[setup_slack $pin] < $eco_setup_margin + $eco_hold_setup_cost} {
        lappend hold_left "$name (setup)"
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      set location [$inst getLocation]
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name eco_hold -net_name eco_hold_net
      incr hold_buffers
    }
    puts [format "ECO: hold round %d, %d endpoints under %.1f ps, %d buffers so far" \
      $round [llength $misses] $eco_hold_margin $hold_buffers]
  }
}

# Old cells keep their places: only new and resized cells are legalized.
# Nets whose pins changed, and every net on a moved or resized cell, lose
# their wires and are routed again.
proc route_changes {pass} {
  global block before net_pins build_dir min_routing_layer max_routing_layer platform_dir corners
  global new_cells changed_cells rerouted_nets violations antennas
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      if {![[$inst getMaster] isBlock]} {
        incr new_cells
      }
      continue
    }
    lassign [dict get $before $name] master location status
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus $status
    }
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      lappend moved $inst
    }
  }
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
      dict set rerouted $name $net
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr changed_cells [llength $moved]
  incr rerouted_nets [dict size $rerouted]
  puts "ECO: pass $pass, [llength $moved] cells resized or moved, [dict size $rerouted] nets routed again"
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_2_eco_congestion.rpt
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/reports/5_2_eco_drc.rpt
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $build_dir/reports/5_2_eco_antenna.rpt]
  check_placement -verbose

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/reports/5_2_eco_after.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/reports/5_2_eco_after.spef
  }
  puts "ECO: after pass $pass, [eco_figures]"
}

set hold_buffers 0
set hold_left {}
set new_cells 0
set changed_cells 0
set rerouted_nets 0
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  if {$pass > 1} {
    if {[llength [hold_misses 0]] == 0} {
      break
    }
    snapshot
    global_route -start_incremental
  }
  mend_hold
  route_changes $pass
}
set hold_left [lsort -unique [concat $hold_left [lmap miss [hold_misses 0] {get_full_name [lindex $miss 0]}]]]
puts "ECO: [llength $hold_left] endpoints left under zero hold slack: [lrange $hold_left 0 9]"

save_stage 5_2_eco
report_stage 5_2_eco eco_clock_moves $clock_moves eco_hold_buffers $hold_buffers \
  eco_hold_left [llength $hold_left] eco_new_cells $new_cells eco_changed_cells $changed_cells \
  eco_rerouted_nets $rerouted_nets drc_violations $violations antenna_violations $antennas
