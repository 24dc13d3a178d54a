source flow/common.tcl
load_stage 6_final
read_spef $build_dir/final.spef

# CONSTRAINTS OF ONE MODE
# The port budgets count from a register clock pin at the built tree's mean
# arrival, so the written file needs no helper of ours to be read.
set mode $::env(HANDOFF_MODE)
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $build_dir/synth.sdc
set_propagated_clock [all_clocks]
file mkdir $build_dir/sdc
write_sdc -no_timestamp $build_dir/sdc/${level}_$mode.sdc
