source flow/common.tcl
load_stage 6_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
functional_mode 1

# MEAN FLOP ARRIVAL
set total 0.0
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr flops
}
set mean [expr {$total / $flops}]

# GATE OF EACH MEMORY CLOCK PIN
# Each memory clock pin is traced back through the buffers of its own net to
# the clock gate that drives it. Arrivals are at the slow corner, the hold
# slack of the memory's inputs at the worst corner.
set out [open $build_dir/reports/memory_gates.rpt w]
puts $out [format "# mean flop clock arrival %.1f ps over %d flops" $mean $flops]
puts $out [format "%-40s %-5s %-48s %8s %8s %8s %8s %8s %8s %8s" memory pin gate distance gate_clk memory_clk after_flops enable_slack input_hold output_setup]
puts $out [format "%-40s %-5s %-48s %8s %8s %8s %8s %8s %8s %8s" "" "" "" um ps ps ps ps ps ps]
set worst_distance 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set input_hold 1e9
  set output_setup 1e9
  foreach iterm [$inst getITerms] {
    set pin [get_pins "[string map {\\ {}} $name]/[[$iterm getMTerm] getName]"]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      set input_hold [expr {min($input_hold, [get_property $pin slack_min])}]
    } elseif {[$iterm isOutputSignal]} {
      set output_setup [expr {min($output_setup, [get_property $pin slack_max])}]
    }
  }
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {$port ni {clk wclk rclk}} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    while {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set gate [$driver getInst]
    lassign [$iterm getAvgXY] found x y
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}]
    set worst_distance [expr {max($worst_distance, $distance)}]
    set gate_name [string map {\\ {}} [$gate getName]]
    set gate_clk [get_property [get_pins $gate_name/CLK] arrival_max_rise]
    set memory_clk [get_property [get_pins "[string map {\\ {}} $name]/$port"] arrival_max_rise]
    set enable_slack [get_property [get_pins $gate_name/ENA] slack_max]
    puts $out [format "%-40s %-5s %-48s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [string map {\\ {}} $name] $port $gate_name \
      $distance $gate_clk $memory_clk [expr {$memory_clk - $mean}] $enable_slack $input_hold $output_setup]
  }
}
close $out
puts [exec cat $build_dir/reports/memory_gates.rpt]
puts [format "MEMORY GATES: farthest gate %.1f um from its memory clock pin" $worst_distance]
