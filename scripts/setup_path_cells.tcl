source flow/common.tcl
load_stage 6_final
set corner [lindex $corners 0]
read_spef -corner $corner $build_dir/final.spef
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# ENDPOINTS
# The worst endpoints of this build, and those named in another build's
# report, so that both builds are timed on the same endpoints.
set count [expr {[info exists ::env(SETUP_COUNT)] ? $::env(SETUP_COUNT) : 5}]
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
set ends [lmap item [lrange $ranked 0 [expr {$count - 1}]] {get_full_name [get_property [lindex $item 1] endpoint]}]
if {[info exists ::env(SETUP_OTHER)] && [file exists $::env(SETUP_OTHER)]} {
  set handle [open $::env(SETUP_OTHER)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^PATH \S+ (\S+) } $line -> end] && $end ni $ends} {
      lappend ends $end
    }
  }
  close $handle
}

# PATHS
# One PATH line an endpoint (rank, endpoint, slack in ps, startpoint), then
# one CELL line for each cell on the data path, with its master and delay.
proc endpoint_object {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    return [get_ports -quiet $escaped]
  }
  return [get_pins -quiet $escaped]
}

set handle [open $::env(SETUP_PATHS) w]
puts $handle [format "MEAN clk %.1f" [mean_clock_arrival clk $corner]]
set reports {}
set rank 0
foreach end $ends {
  incr rank
  set pin [endpoint_object $end]
  if {[llength $pin] == 0} {
    puts $handle "PATH $rank $end none"
    continue
  }
  set path [lindex [find_timing_paths -to $pin -path_delay max -corner $corner -group_path_count 1] 0]
  puts $handle [format "PATH %d %s %.1f %s" $rank $end [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [file dirname [get_full_name $pin]]
    if {$inst ne "." && $previous ne "" \
        && [get_property $pin direction] eq "output"} {
      set master [get_property [get_cells [string map {[ \\[ ] \\]} $inst]] ref_name]
      puts $handle [format "CELL %d %s %s %.1f" $rank $inst $master [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  with_output_to_variable text [list report_checks -to $pin -path_delay max -corner $corner \
    -format full_clock_expanded -fields {input_pin slew cap}]
  lappend reports $text
}
close $handle
set handle [open [file rootname $::env(SETUP_PATHS)].rpt w]
puts $handle [join $reports "\n"]
close $handle
puts "SETUP: [llength $ends] endpoints written to $::env(SETUP_PATHS)"
