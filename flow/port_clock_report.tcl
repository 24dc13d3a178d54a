source flow/common.tcl
load_stage 6_final
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# FLOP CLOCK ARRIVALS
# Each arrival is taken midway between the early and late edge at the slow
# corner, the measure from which the port budgets count. Macros and clock
# gates are left out.
set clock_name [get_full_name [lindex [all_clocks] 0]]
set arrival [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_property $pin instance]]
  set inst [$block findInst [string map {\\ {}} $name]]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    dict set arrival $name [expr {($early + $late) / 2.0}]
  }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

# PORT GROUPS
# Ports are grouped by bus name. An input group takes the registers that its
# ports reach first, an output group those that drive its ports. The
# registers are found with scan_en free, so that its own group is filled.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups [dict create]
set registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [$bterm getName]
  if {$name in $clock_ports} {
    continue
  }
  set port [get_ports [string map {[ \\[ ] \\]} $name]]
  set group [regsub {\[[0-9]+\]$} $name {}]
  dict lappend groups $group $port
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set register [get_full_name [get_property $pin instance]]
    if {[dict exists $arrival $register]} {
      dict set registers $group $register [dict get $arrival $register]
    }
  }
}
# Slacks are those of the functional mode, with scan_en held low.
functional_mode 1

# TABLE
set out [open $build_dir/reports/port_clocks.rpt w]
puts $out [format "# mean flop clock arrival %.1f ps over %d flops, slow corner, functional mode" $mean [dict size $arrival]]
set columns "%-16s %-3s %5s %6s %8s %8s %8s %8s %8s %8s %8s %s"
puts $out [format $columns group dir ports flops min mean max min_off mean_off max_off setup worst_port]
puts $out [format $columns "" "" "" "" ps ps ps ps ps ps ps ""]
foreach group [lsort -dictionary [dict keys $groups]] {
  set ports [dict get $groups $group]
  set direction [get_property [lindex $ports 0] direction]
  set flops [expr {[dict exists $registers $group] ? [dict get $registers $group] : {}}]
  set worst 1e9
  set worst_port -
  foreach port $ports {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
      set worst_port [get_full_name $port]
    }
  }
  set dir [expr {$direction eq "input" ? "in" : "out"}]
  set slack_text [expr {$worst < 1e8 ? [format %.1f $worst] : "-"}]
  if {[dict size $flops] == 0} {
    puts $out [format $columns $group $dir [llength $ports] 0 - - - - - - $slack_text $worst_port]
    continue
  }
  set times [dict values $flops]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format $columns $group $dir [llength $ports] [llength $times] \
    [format %.1f $low] [format %.1f $average] [format %.1f $high] \
    [format %+.1f [expr {$low - $mean}]] [format %+.1f [expr {$average - $mean}]] [format %+.1f [expr {$high - $mean}]] \
    $slack_text $worst_port]
}
close $out
puts [exec cat $build_dir/reports/port_clocks.rpt]
