# Sourced by a respin's change script inside flow/functional_eco.tcl, which
# gives the start database, the spare helpers and the routing of the changed
# nets. The caller sets scan_exit_cells, the number of spare gates that delay
# the chain's one remaining stage from reg_clk into clk. It may set
# scan_entry_joins, the most flops before the new order that may join it
# (no bound if unset), and scan_entry_cells, an even number of spare
# inverters that delay the stage into the new order (none if unset).
if {![info exists scan_entry_joins]} {
  set scan_entry_joins -1
}
if {![info exists scan_entry_cells]} {
  set scan_entry_cells 0
}
if {$scan_entry_cells % 2} {
  error "scan_entry_cells must be even, so that the chain keeps its polarity"
}

# CHAIN ORDER AT THE START
set core_clock_port clk
set start_chains {}
foreach line [split [string trim [read [set handle [open $::env(ECO_CHAINS)]]]] "\n"] {
  lappend start_chains $line
}
close $handle

proc instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

# CLOCK OF EACH FLOP
# The clock pin is traced up through the tree's buffers and clock gates to
# the port that drives it.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock cell [$cell getName] has neither CLK nor A"
    }
    set net [$input getNet]
  }
  error "no clock port within 64 cells of [$inst getName]"
}

# CLOCK ARRIVALS
# Each flop's clock arrival at the fast corner, midway between early and
# late, from the start's own parasitics.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef -corner fast $::env(ECO_SPEF)
proc clock_arrival {inst clock} {
  set pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"]
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [$inst getName]/CLK: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# SCAN INPUT SEGMENTS
# A flop's scan input may sit behind hold buffers that serve it alone. Such
# a segment moves with its flop, so that no buffer is left without a load.
proc segment_top {inst} {
  set pin [$inst findITerm SI]
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "scan input of [$inst getName] is not connected"
    }
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$driver eq "NULL" || $sinks != 1} {
      break
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]] || [string match spare_* [$cell getName]]} {
      break
    }
    set pin [$cell findITerm A]
  }
  return $pin
}
proc scan_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] drives no net"
  }
  return $net
}

# RESTITCH
# In each chain that holds flops of both clocks, the part from its first
# reg_clk flop to its last flop is put in a new order: the clk flops, then
# the reg_clk flops, then the last flop, a spare on clk. Every stage is then
# within one clock or from clk into reg_clk, but for the last one. Each
# clock's flops go in order of falling clock arrival, so that within a clock
# no new stage captures later than it launches.
set new_chains {}
set exits {}
set entries {}
set restitched 0
foreach line $start_chains {
  set names [split $line]
  set clocks {}
  foreach name $names {
    lappend clocks [clock_port [instance $name]]
  }
  set first [lsearch -exact $clocks reg_clk]
  if {$first < 0} {
    lappend new_chains $line
    continue
  }
  if {[lindex $clocks end] ne $core_clock_port || ![string match spare_* [lindex $names end]]} {
    error "chain [llength $new_chains] does not end on a spare flop on $core_clock_port"
  }
  set core_part {}
  set register_part {}
  foreach name [lrange $names $first end-1] clock [lrange $clocks $first end-1] {
    if {$clock eq "reg_clk"} {
      lappend register_part [list $name [clock_arrival [instance $name] $clock]]
    } elseif {$clock eq $core_clock_port} {
      lappend core_part [list $name [clock_arrival [instance $name] $clock]]
    } else {
      error "$name is on clock $clock"
    }
  }
  # The stage into the new order is launched by the flop before it, which
  # stays. Where that flop is clocked earlier than the clk flop clocked last
  # in the new order, it joins the order, and the flop before it launches
  # the stage instead, so that the stage into the order, too, captures no
  # later than it launches; up to scan_entry_joins flops join, and spare
  # inverters may delay the stage instead (below).
  set start $first
  while {$start > 0 && [llength $core_part] > 0 && [lindex $clocks $start-1] eq $core_clock_port
      && ($scan_entry_joins < 0 || $first - $start < $scan_entry_joins)} {
    set entry [lindex $names $start-1]
    set entry_arrival [clock_arrival [instance $entry] $core_clock_port]
    set latest [tcl::mathfunc::max {*}[lmap item $core_part {lindex $item 1}]]
    if {$entry_arrival >= $latest} {
      break
    }
    puts [format "ECO: chain %d takes %s at %.1f ps into the new order, which holds a clk flop at %.1f ps" \
      [llength $new_chains] $entry $entry_arrival $latest]
    lappend core_part [list $entry $entry_arrival]
    incr start -1
  }
  set core_part [lmap entry [lsort -real -decreasing -index 1 $core_part] {lindex $entry 0}]
  set register_part [lmap entry [lsort -real -decreasing -index 1 $register_part] {lindex $entry 0}]
  # The exit stage is launched by the reg_clk flop clocked last, which
  # needs the least delay.
  set register_part [concat [lrange $register_part 1 end] [lrange $register_part 0 0]]
  if {$start > 0} {
    puts [format "ECO: chain %d enters the new order from %s at %.1f ps into %s at %.1f ps" [llength $new_chains] \
      [lindex $names $start-1] [clock_arrival [instance [lindex $names $start-1]] $core_clock_port] \
      [lindex $core_part 0] [clock_arrival [instance [lindex $core_part 0]] $core_clock_port]]
  }
  set order [concat [lrange $names 0 [expr {$start - 1}]] $core_part $register_part [list [lindex $names end]]]

  # Segment tops are found before any pin moves.
  set tops [dict create]
  foreach name $order {
    dict set tops $name [segment_top [instance $name]]
  }
  set chain_index [llength $new_chains]
  for {set position $start} {$position < [llength $order]} {incr position} {
    set name [lindex $order $position]
    set before [lindex $order [expr {$position - 1}]]
    if {$before eq [lindex $names [expr {[lsearch -exact $names $name] - 1}]] && $position != [llength $order] - 1} {
      continue
    }
    set top [dict get $tops $name]
    set source [scan_output [instance $before]]
    if {$position == [llength $order] - 1} {
      dict set exits $chain_index [list $before $name $top]
      puts "ECO: chain $chain_index leaves reg_clk at $before into $name"
      continue
    }
    set cell [$top getInst]
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $top disconnect
    $top connect $source
    $cell setDoNotTouch $kept
    incr restitched
  }
  puts "ECO: chain $chain_index restitched from position $start: [llength $core_part] clk flops, then [llength $register_part] reg_clk flops"
  if {$start > 0 && $scan_entry_cells > 0} {
    dict set entries $chain_index [list [lindex $order $start-1] [lindex $order $start] [dict get $tops [lindex $order $start]]]
  }
  lappend new_chains [join $order " "]
}
if {[dict size $exits] == 0} {
  error "no chain holds reg_clk flops"
}
puts "ECO: $restitched scan inputs moved"

# DELAY AT THE EXIT
# The stage from the last reg_clk flop into the spare flop that ends the
# chain is delayed by free spare gates, taken one by one nearest the last
# one taken. The first gate ANDs the stage with scan enable, so that with
# scan_en low the chain stops there and the functional mode, which bounds
# every path between the clocks to one core period, times none of the delay.
# The others have every input joined to the signal, but for the XOR2, whose
# second input stays tied low, and the inversions come out even, so that the
# chain keeps its polarity.
set gate_inputs {
  INVx1_ASAP7_75t_L {A}
  NAND2x1_ASAP7_75t_L {A B}
  NOR2x1_ASAP7_75t_L {A B}
  XOR2x1_ASAP7_75t_L {A}
  AOI21x1_ASAP7_75t_L {A1 A2 B}
  AO22x1_ASAP7_75t_L {A1 A2 B1 B2}
}
set gating_inputs {
  NAND2x1_ASAP7_75t_L {A B}
  AO22x1_ASAP7_75t_L {A1 A2}
}
set inverting {INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L}

proc nearest_spare {location masters} {
  global free_spares
  lassign $location x y
  set best ""
  set best_distance 1e18
  foreach master $masters {
    if {![dict exists $free_spares $master]} {
      continue
    }
    foreach inst [dict get $free_spares $master] {
      lassign [$inst getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no free spare gate left for the scan exit"
  }
  return $best
}

# The scan enable net of a flop, traced up through buffers to the port.
proc scan_enable_net {inst} {
  global scan_enable_port
  set net [[$inst findITerm SE] getNet]
  set found $net
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $scan_enable_port} {
        error "[$inst getName]/SE comes from port [$bterm getName]"
      }
      return $found
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/SE is not buffered from $scan_enable_port alone"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no $scan_enable_port within 64 cells of [$inst getName]/SE"
}

# DELAY AT THE ENTRY
# Where flops may not join the new order, the stage into it is delayed by an
# even number of spare inverters, taken one by one nearest the last one
# taken, on the scan input alone. They are taken before the exit's gates,
# which would leave none near the entry.
dict for {chain entry} $entries {
  lassign $entry launch capture top
  set signal [scan_output [instance $launch]]
  set here [pin_location [[instance $launch] findITerm QN]]
  for {set count 0} {$count < $scan_entry_cells} {incr count} {
    set master [[[nearest_spare $here {INVx1_ASAP7_75t_L}] getMaster] getName]
    set gate [take_spare $master $here "chain $chain entry delay [expr {$count + 1}]"]
    set output [new_net scan_entry_${chain}_[expr {$count + 1}]]
    wire_pin $gate A $signal
    wire_pin $gate Y $output
    set signal $output
    set here [$gate getLocation]
  }
  set cell [$top getInst]
  set kept [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $top disconnect
  $top connect $signal
  $cell setDoNotTouch $kept
  puts "ECO: chain $chain entry from $launch to $capture through $scan_entry_cells spare inverters"
}

dict for {chain exit} $exits {
  lassign $exit launch capture top
  set signal [scan_output [instance $launch]]
  set enable [scan_enable_net [instance $capture]]
  set here [pin_location [[instance $launch] findITerm QN]]
  set inversions 0
  for {set count 0} {$count < $scan_exit_cells} {incr count} {
    if {$count == 0} {
      set masters [dict keys $gating_inputs]
    } elseif {$count == $scan_exit_cells - 1} {
      # The last gate rights the polarity.
      set masters [lmap master [dict keys $gate_inputs] {
        expr {($master in $inverting) == ($inversions % 2) ? $master : [continue]}
      }]
    } else {
      set masters [dict keys $gate_inputs]
    }
    set master [[[nearest_spare $here $masters] getMaster] getName]
    set gate [take_spare $master $here "chain $chain exit delay [expr {$count + 1}]"]
    set output [new_net scan_exit_${chain}_[expr {$count + 1}]]
    if {$count == 0} {
      lassign [dict get $gating_inputs $master] data gating
      wire_pin $gate $data $signal
      wire_pin $gate $gating $enable
    } else {
      foreach pin [dict get $gate_inputs $master] {
        wire_pin $gate $pin $signal
      }
    }
    wire_pin $gate Y $output
    if {$master in $inverting} {
      incr inversions
    }
    set signal $output
    set here [$gate getLocation]
  }
  if {$inversions % 2} {
    error "the exit delay of chain $chain inverts"
  }
  set cell [$top getInst]
  set kept [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $top disconnect
  $top connect $signal
  $cell setDoNotTouch $kept
  puts "ECO: chain $chain exit from $launch to $capture through $scan_exit_cells spare gates, $inversions inverting"
}

# SCAN DESCRIPTION
file mkdir $build_dir/scan
set handle [open $build_dir/scan/chains.txt w]
foreach line $new_chains {
  puts $handle $line
}
close $handle
