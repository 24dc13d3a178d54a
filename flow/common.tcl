source flow/platform.tcl

set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/settings/$level.tcl

# Options that only the router in use takes come from a hook file.
set cts_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
file mkdir $build_dir/reports $build_dir/logs
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
# Partition views come from each partition's build unless the settings name
# another folder for them.
if {![info exists partition_views]} {
  set partition_views build/%s/views
}
foreach partition $partition_masters {
  read_lef [format $partition_views $partition]/$partition.lef
}

# Setup is repaired at the slow corner and hold at the fast one. A view is
# written in a session that holds its corner alone.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libs $corner] {
    read_liberty -corner $corner $file
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
  foreach partition $partition_masters {
    read_liberty -corner $corner [format $partition_views $partition]/${partition}_$corner.lib
  }
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

# The synthesis constraints are read again after the clock tree, so that port
# delays count from the built tree. While they are read, a query that matches
# nothing stops the run, where the timer would only warn.
proc load_constraints {} {
  global build_dir platform_dir dont_use_cells
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [sdc_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $build_dir/synth.sdc} message]
  foreach query $queries {
    rename $query {}
    rename sdc_$query $query
  }
  if {$failed} {
    error $message
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

# Setup is repaired and reported with scan_en held low, as in the functional
# mode, because shift runs at 10 ns and its setup paths never bind. Hold is
# repaired with scan_en free, so that the shift paths get their hold cells.
proc functional_mode {on} {
  global scan_enable_port
  if {$on} {
    set_case_analysis 0 [get_ports $scan_enable_port]
  } else {
    unset_case_analysis [get_ports $scan_enable_port]
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Figures of a stage, one name and value a line, for the run records
proc report_stage {name args} {
  global build_dir
  set block [ord::get_db_block]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    incr cells
  }
  functional_mode 1
  set setup_wns [expr {[worst_slack -max -corner slow] / 1000.0}]
  set setup_tns [expr {[total_negative_slack -max -corner slow] / 1000.0}]
  functional_mode 0
  set out [open $build_dir/reports/$name.metrics w]
  puts $out "setup_wns_ns [format %.4f $setup_wns]"
  puts $out "setup_tns_ns [format %.4f $setup_tns]"
  puts $out "hold_wns_ns [format %.4f [expr {[worst_slack -min -corner fast] / 1000.0}]]"
  puts $out "cell_area_um2 [format %.1f $cell_area]"
  puts $out "cells $cells"
  foreach {key value} $args {
    puts $out "$key $value"
  }
  close $out
  puts "STAGE $name: [exec cat $build_dir/reports/$name.metrics | tr "\n" " "]"
}
