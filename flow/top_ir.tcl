source flow/common.tcl
load_stage 6_final
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
functional_mode 1
read_spef $build_dir/final.spef
set corner [lindex $corners 0]
set block [ord::get_db_block]

# An estimate of the top grid's static drop, before the workload gives the
# sign-off figure. Each partition draws the power given in the settings,
# the top's own cells what the timer computes at default activity, and each
# net is fed at its bumps alone.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_partition_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $ir_partition_mw $master] / 1000.0}] -corner $corner
  }
}

set work $build_dir/ir
file mkdir $work
foreach net {VDD VSS} {
  set sources [open $work/$net.vsrc w]
  foreach line [split [string trim [read [set handle [open $build_dir/reports/bumps.txt]]]] "\n"] {
    lassign $line bump_net layer x y
    if {$bump_net eq $net} {
      puts $sources "$x, $y, [expr {round($bump_pad)}], [expr {$net eq "VDD" ? $ir_supply_volts : 0.0}]"
    }
  }
  close $handle
  close $sources
  analyze_power_grid -net $net -corner $corner -vsrc $work/$net.vsrc -voltage_file $work/$net.csv
}
