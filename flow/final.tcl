source flow/common.tcl
# A level with ECO margins takes the routed database after its ECO stage.
load_stage [expr {[info exists eco_setup_margin] ? "5_2_eco" : "5_route"}]
set block [ord::get_db_block]

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage 6_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# PARASITICS AND TIMING
# One extraction serves both corners, since the kit has one set of rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
# The constraints are read on the extracted wires, so that the port budgets
# count from the mean arrival on them, as in the ECO stage and in sign-off.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
functional_mode 1
report_checks -path_delay max -group_path_count 5 -corner slow > $build_dir/reports/6_final_setup.rpt
functional_mode 0
report_checks -path_delay min -group_path_count 5 -corner fast > $build_dir/reports/6_final_hold.rpt
report_stage 6_final
