source flow/common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_limit 30

# FUNCTIONAL ECO ON THE SIGNED-OFF DATABASE
# The level's change script rewires spare cells alone. No cell is added,
# moved or resized, and only the nets whose pins changed are routed again,
# on the signal layers, so that M1 and the devices stay as they were.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Cells and nets before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# REGISTERS
# Registers are found by their RTL names, which synthesis keeps ahead of a
# suffix that names the register's kind.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict set registers $name $inst
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $registers $name]
}
# The scan flops have QN alone, so a register's state is read inverted.
proc register_inverted {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name drives no net"
  }
  return $net
}

# SPARES
# A spare is free while every input is on its cluster's tie net and its
# output drives nothing. Each change takes the free spare of the kind that
# lies nearest the pins that it joins.
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
        set free 0
      }
    } elseif {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && $net ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
set used_spares {}
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
proc feeds_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  return 0
}
proc take_spare {master location purpose} {
  global free_spares used_spares dbu
  lassign $location x y
  if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
    error "no free spare $master left for $purpose"
  }
  set best ""
  set best_distance 1e18
  foreach inst [dict get $free_spares $master] {
    # A flop that ends a scan chain keeps its tied input, so that the
    # chain's output is known from reset on.
    if {[[$inst getMaster] isSequential] && ![feeds_scan_input [[$inst findITerm QN] getNet]]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  lappend used_spares $best
  puts [format "ECO: %s (%s) for %s, %.1f um from its pins" [$best getName] $master $purpose \
    [expr {$best_distance / double($dbu)}]]
  return $best
}
# Spares are kept from the repairs by dont_touch, which also bars edits, so
# it is lifted for each edit and set again.
proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}
proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# CHANGE
set eco_report_pins {}
set hold_other_nets 0
set via_in_pin_layer ""
global_route -start_incremental
source $::env(ECO_CHANGE)

# CHECK THE CHANGE
# Every start cell keeps its master, place and orientation, and none is added
# or removed.
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts "ECO: cell $name was added"
    incr faults
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "ECO: cell $name was changed or moved"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  puts "ECO: [expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells were removed"
  incr faults
}
set spare_count [llength $used_spares]
if {$spare_count > $spare_limit} {
  puts "ECO: $spare_count spare cells, over the limit of $spare_limit"
  incr faults
}
if {$faults} {
  error "the change breaks the frozen base layers"
}

# ROUTE THE CHANGED NETS
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO: $spare_count spare cells rewired, [llength $rerouted] nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# A change script that sets via_in_pin_layer has the router keep each via
# from that layer up inside the pin it lands on where it can, so that no
# landing widens the pin's shape on a layer that the respin must leave as it
# was.
set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
if {$via_in_pin_layer ne ""} {
  lappend route_options -via_in_pin_bottom_layer $via_in_pin_layer -via_in_pin_top_layer $via_in_pin_layer
}

# HOLD THE OTHER NETS
# The detailed router moves neighbouring wires and clock trunks to make way,
# and a FIXED wire or dont_touch does not stop it. A change script that sets
# hold_other_nets has every other routed net made special for the route,
# its wire detached and drawn again as special shapes, which the router
# leaves alone. Special shapes carry no non-default rule, so those of a rule
# net are also drawn wider by the rule's extra spacing on the routing
# layers. The router counts the widened shapes against their neighbours, so
# the held wires are put back and the layout is checked again.
if {!$hold_other_nets} {
  detailed_route {*}$route_options -output_drc $build_dir/reports/eco_drc.rpt
} else {
  set changed_nets [dict create]
  foreach name $rerouted {
    dict set changed_nets $name 1
  }
  set lowest_level [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set let_go [dict create]
  set rounds 3
  for {set round 1} {$round <= $rounds} {incr round} {
    set held {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      set name [$net getName]
      if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed_nets $name] || [dict exists $let_go $name]} {
        continue
      }
      set special [odb::dbSWire_create $net FIXED]
      set rule [$net getNonDefaultRule]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
          continue
        }
        set layer [$shape getTechLayer]
        set box [$shape getBox]
        odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        if {$rule eq "NULL" || [$layer getRoutingLevel] < $lowest_level} {
          continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
          continue
        }
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra > 0} {
          odb::dbSBox_create $special $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
            [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}] NONE
        }
      }
      $wire detach
      $net setSpecial
      lappend held $net $wire $special
    }
    puts "ECO: [expr {[llength $held] / 3}] other nets held"

    detailed_route {*}$route_options -output_drc $build_dir/reports/eco_drc.rpt
    foreach {net wire special} $held {
      odb::dbSWire_destroy $special
      $net clearSpecial
      $wire attach $net
    }
    detailed_route -check_only -output_drc $build_dir/reports/eco_drc.rpt
    if {[detailed_route_num_drvs] == 0 || $round == $rounds} {
      break
    }

    # Where the held wires leave too few tracks, the router may move the
    # wires that pass within a growing distance of a violation on its layer
    # in the next round.
    set report [open $build_dir/reports/eco_drc.rpt]
    set markers {}
    set reach [expr {$round * 0.1}]
    foreach {- x1 y1 x2 y2 layer} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [read $report]] {
      lappend markers $layer [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
        [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]
    }
    close $report
    set moved {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      set name [$net getName]
      if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed_nets $name] || [dict exists $let_go $name]} {
        continue
      }
      set near 0
      $shapes begin $wire
      while {!$near && [$shapes next $shape]} {
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set box [$shape getBox]
        foreach {marker_layer x1 y1 x2 y2} $markers {
          if {$layer eq $marker_layer && [$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 \
              && [$box yMin] <= $y2} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        dict set let_go $name 1
        lappend moved $name
      }
    }
    puts "ECO: [detailed_route_num_drvs] violations left in round $round, nets within $reach um let go: $moved"
  }
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
check_placement -verbose

save_stage 6_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
set used [open $build_dir/reports/eco_spares.txt w]
foreach inst $used_spares {
  lassign [$inst getLocation] x y
  puts $used [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $used

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
functional_mode 1
report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/reports/6_final_setup.rpt
foreach pin $eco_report_pins {
  report_checks -path_delay max -through [get_pins $pin] -corner slow >> $build_dir/reports/eco_paths.rpt
}
functional_mode 0
report_checks -path_delay min -group_path_count 5 -corner fast > $build_dir/reports/6_final_hold.rpt
report_stage 6_final eco_spare_cells $spare_count eco_rerouted_nets [llength $rerouted] \
  drc_violations $violations antenna_violations $antennas
