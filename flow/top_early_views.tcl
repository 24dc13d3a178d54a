source flow/common.tcl
set stage [expr {[info exists ::env(EARLY_STAGE)] ? $::env(EARLY_STAGE) : "3_place"}]
load_stage $stage
set corner [lindex $corners 0]
set views $::env(EARLY_VIEWS)
file mkdir $views

# Early views of a partition for the top's floorplan and placement, from its
# placed database with estimated wires. Taken before the clock tree, they
# carry no insertion delay, so the top's tree is not balanced to them.
set ::env(SDC_MODE) views
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $build_dir/synth.sdc
source $platform_dir/setRC.tcl
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
