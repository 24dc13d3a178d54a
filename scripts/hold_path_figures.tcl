source flow/common.tcl
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]
load_stage $stage
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : [lindex $corners 0]}]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out $::env(HOLD_FIGURES)
file mkdir [file dirname $out]

# HOLD BUFFERS
# Hold repair names its buffers hold<N>. Each chain is followed through the
# hold buffers after it to the net that reaches the endpoint.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chain_ends [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set net [output_net $inst]
  while {1} {
    set next ""
    foreach load [$net getITerms] {
      if {[is_hold_buffer [$load getInst]] && [$load isInputSignal]} {
        set next [$load getInst]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net [output_net $next]
  }
  set end ""
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[string match SDF* [$master getName]] && [[$load getMTerm] getName] eq "D"} {
      set end "[[$load getInst] getName]/D"
    }
  }
  foreach bterm [$net getBTerms] {
    set end [$bterm getName]
  }
  if {$end ne ""} {
    dict incr chain_ends $end
  }
}
puts "HOLD: [dict size $chain_ends] D pins and output ports end a hold buffer chain"

# An earlier stage can be timed on the endpoints of a later one, read from
# that stage's figures.
if {[info exists ::env(HOLD_ENDPOINTS)]} {
  set chain_ends [dict create]
  set handle [open $::env(HOLD_ENDPOINTS)]
  foreach line [lrange [split [read $handle] "\n"] 2 end] {
    if {$line ne ""} {
      dict set chain_ends [lindex [split $line "\t"] 0] 0
    }
  }
  close $handle
  puts "HOLD: [dict size $chain_ends] endpoints read from $::env(HOLD_ENDPOINTS)"
}

# PARASITICS
# The routed top is timed on its extraction. An earlier stage is timed on the
# estimate that its own repair saw (placement or global route), and may have
# its hold buffers taken out first, to time the paths as the repair found them.
set parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : "spef"}]
if {[info exists ::env(HOLD_REMOVE_BUFFERS)] && $::env(HOLD_REMOVE_BUFFERS)} {
  set removed [lmap inst [$block getInsts] {
    expr {[is_hold_buffer $inst] ? [$inst getName] : [continue]}
  }]
  remove_buffers [get_cells $removed]
  puts "HOLD: [llength $removed] hold buffers removed"
}
switch $parasitics {
  spef {
    read_spef -corner $corner $build_dir/final.spef
  }
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    foreach {layer adjustment} $routing_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
}

# PATH FIGURES
# Times in ps at the corner. The launch of a partition output is the top's
# clock at the partition's clock pin plus the clock-to-output arc of its view.
# Hold buffers' own delays are the input-to-output steps of each hold buffer
# on the path, and the data delay without them takes those steps out.
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc pin_object {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    return [get_ports $escaped]
  }
  return [get_pins $escaped]
}

# Early arrival of the clock at a start instance's clock pin
proc clock_pin_arrival {inst_name} {
  global corner
  foreach pin_name {clk CLK} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $inst_name]/$pin_name]
    if {[llength $pin] == 1} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} {
        return $early
      }
    }
  }
  return 0.0
}

set rows {}
foreach end [lsort [dict keys $chain_ends]] {
  set path_end [lindex [find_timing_paths -to [pin_object $end] -path_delay min -corner $corner \
    -group_path_count 1] 0]
  if {$path_end eq ""} {
    continue
  }
  set start_pin [get_property $path_end startpoint]
  set start [get_full_name $start_pin]
  set start_inst [lindex [split $start /] 0]
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set launch [clock_pin_arrival $start_inst]
  set out_pin [get_full_name [get_property $first pin]]
  set arc [format %.1f [expr {[get_property $first arrival] - $launch}]]
  set buffer_delay 0.0
  set buffers 0
  set previous ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> buffer] && $previous ne ""} {
      set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
      incr buffers
    }
    set previous [expr {[regexp {^hold[0-9]+/A$} $name] ? $arrival : ""}]
  }
  set arrival [ps [$path_end data_arrival_time]]
  set data [expr {$arrival - $launch - $arc}]
  set capture [ps [$path_end target_clk_delay]]
  set required [ps [$path_end data_required_time]]
  set margin [ps [$path_end margin]]
  set crpr [ps [$path_end check_crpr]]
  set slack [ps [$path_end slack]]
  set row [list $end $buffers $start_inst $out_pin $launch $arc $data $buffer_delay \
    [expr {$data - $buffer_delay}] $capture $margin $crpr $required $slack [expr {$slack - $buffer_delay}]]
  lappend rows [lmap value $row {expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}}]
}

# REPORT
# One line an endpoint. Without the buffers the slack falls by their delay,
# so the last column is the figure a change at the cause must recover.
set handle [open $out w]
puts $handle "# corner $corner, mode $::env(SDC_MODE), [$block getName] from $build_dir/$stage.odb, parasitics $parasitics"
puts $handle [join {endpoint buffers start_instance start_pin launch_clock clock_to_output top_data hold_buffer_delay \
  top_data_without capture_clock library_hold crpr required slack slack_without} "\t"]
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle
puts "HOLD: [llength $rows] paths written to $out"
