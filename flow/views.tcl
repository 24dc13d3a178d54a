source flow/common.tcl
load_stage 6_final
set corner [lindex $corners 0]
set views $build_dir/views
file mkdir $views

# The views mode of the constraints leaves out the driving cells, which would
# count into every arc of the model.
set ::env(SDC_MODE) views
set ::clock_tree_built 1
read_sdc $build_dir/synth.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# VIEWS
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
