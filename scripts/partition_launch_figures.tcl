source flow/common.tcl
load_stage 6_final
set corner [lindex $corners 0]
read_spef -corner $corner $build_dir/final.spef
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set master [[ord::get_db_block] getName]

# SAMPLE
# The top's figures (scripts/hold_path_figures.tcl) list every D pin and output
# port that ends a hold buffer chain. For each instance of this partition two
# D pins are taken: the one with the least slack once its hold buffers are
# taken out, and the one at the median of that slack.
set handle [open $::env(HOLD_FIGURES)]
set lines [lrange [split [string trim [read $handle]] "\n"] 2 end]
close $handle
set by_instance [dict create]
foreach line $lines {
  set row [split $line "\t"]
  lassign $row end buffers instance
  if {[string first / $end] < 0 || ![string match u_* $instance]} {
    continue
  }
  set partition_pin [lindex [split [lindex $row 3] /] 1]
  if {[llength [get_ports -quiet [string map {[ \\[ ] \\]} $partition_pin]]] == 0} {
    continue
  }
  dict lappend by_instance $instance $row
}
set instances [lsort [dict keys $by_instance]]
if {$master eq "hje_slice"} {
  set instances [lsearch -all -inline $instances u_slice*]
} else {
  set instances [lsearch -all -inline $instances u_shuffle*]
}
set sample {}
foreach instance $instances {
  set rows [lsort -real -index 14 [dict get $by_instance $instance]]
  lappend sample [lindex $rows 0] [lindex $rows [expr {[llength $rows] / 2}]]
}

# LAUNCH INSIDE THE PARTITION
# The partition's own clock port is the time origin, so the launch flop's
# clock arrival here is the partition's own tree latency to that flop.
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set handle [open $::env(LAUNCH_FIGURES) w]
puts $handle "# corner $corner, mode $::env(SDC_MODE), $master from $build_dir/6_final.odb and final.spef"
puts $handle [join {endpoint instance port launch_flop internal_clock clock_to_q to_port internal_total \
  top_clock_at_pin view_arc launch_at_top top_data_without capture_clock hold_requirement slack_without} "\t"]
foreach row $sample {
  lassign $row end buffers instance start_pin launch arc data buffer_delay data_without capture \
    hold crpr required slack slack_without
  set port [lindex [split $start_pin /] 1]
  set path_end [lindex [find_timing_paths -to [get_ports [string map {[ \\[ ] \\]} $port]] \
    -path_delay min -corner $corner -group_path_count 1] 0]
  set points [get_property $path_end points]
  set flop [file dirname [get_full_name [get_property $path_end startpoint]]]
  set clock_pin [get_pins [string map {[ \\[ ] \\]} $flop]/CLK]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $clock_pin]
  regexp {\(clk \^\) r ([-0-9.]+):} $text -> internal_clock
  set q_arrival [get_property [lindex $points 0] arrival]
  set port_arrival [get_property [lindex $points end] arrival]
  set launch_flop_at_top [expr {$launch + $internal_clock}]
  puts $handle [join [list $end $instance $port $flop $internal_clock \
    [format %.1f [expr {$q_arrival - $internal_clock}]] [format %.1f [expr {$port_arrival - $q_arrival}]] \
    [format %.1f $port_arrival] $launch $arc [format %.1f $launch_flop_at_top] $data_without $capture \
    [format %.1f [expr {$required - $capture}]] $slack_without] "\t"]
}
close $handle
puts "LAUNCH: [llength $sample] paths written to $::env(LAUNCH_FIGURES)"
