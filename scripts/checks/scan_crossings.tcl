source flow/common.tcl
load_stage 6_final
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# The constraints hold no hold check between clk and reg_clk, which are
# asynchronous in the functional mode. In shift the tester pulses both at
# the same edge, so a scan stage from one to the other is timed here.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]

set block [ord::get_db_block]
set out [open $::env(CROSSING_REPORT) w]
set crossings 0
set failing 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/SI"]
  foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
    set launch [get_full_name [get_property $path startpoint_clock]]
    set capture [get_full_name [get_property $path endpoint_clock]]
    if {$launch eq $capture} {
      continue
    }
    set slack [get_property $path slack]
    incr crossings
    if {$slack < 0} {
      incr failing
    }
    puts $out [format "%s -> %s/SI  %s to %s  hold slack %.1f ps" \
      [get_full_name [get_property $path startpoint]] [$inst getName] $launch $capture $slack]
  }
}
puts $out "$crossings scan stages between clocks, $failing of them short of hold"
close $out
puts [exec cat $::env(CROSSING_REPORT)]
if {$crossings == 0} {
  error "no scan stage between clocks was found"
}
