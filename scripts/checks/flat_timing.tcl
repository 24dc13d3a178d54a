source flow/platform.tcl

set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $::env(FLAT_MACROS) {
  read_lef $platform_dir/lef/$master.lef
}
foreach file [corner_libs $corner] {
  read_liberty $file
}
# The memories have one Liberty view, which serves every corner.
foreach master $::env(FLAT_MACROS) {
  read_liberty $lib_dir/$master.lib
}

# NETLISTS AND PARASITICS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $top

foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# CONSTRAINTS
# Port budgets count from the built tree's mean arrival, as in the layout.
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# REPORTS
set name ${corner}_$mode
report_parasitic_annotation > $out/${name}_annotation.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/${name}_electrical.rpt
puts [format "FLAT %s %s setup_wns_ns %.4f setup_tns_ns %.4f hold_wns_ns %.4f hold_tns_ns %.4f" \
  $corner $mode \
  [expr {[worst_slack -max] / 1000.0}] [expr {[total_negative_slack -max] / 1000.0}] \
  [expr {[worst_slack -min] / 1000.0}] [expr {[total_negative_slack -min] / 1000.0}]]
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "FLATPATH $corner $mode $kind none"
    continue
  }
  puts [format "FLATPATH %s %s %s slack_ns %.4f from %s to %s" $corner $mode $kind \
    [expr {[get_property $path slack] / 1000.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# FUNCTIONAL ENDPOINTS
# The worst paths above can end at scan_out, whose budget is half the period
# and whose chain is idle in the functional mode. The worst path that ends
# at any other port or at a flop's functional pin (not SI) is named too.
proc functional_endpoint {name} {
  return [expr {![string match scan_out* $name] && ![string match */SI $name]}]
}
foreach {kind delay} {setup max hold min} {
  set found ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    if {[functional_endpoint [get_full_name [get_property $path endpoint]]]} {
      set found $path
      break
    }
  }
  if {$found eq ""} {
    puts "FLATFUNC $corner $mode $kind none"
    continue
  }
  puts [format "FLATFUNC %s %s %s slack_ns %.4f from %s to %s" $corner $mode $kind \
    [expr {[get_property $found slack] / 1000.0}] \
    [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
}
