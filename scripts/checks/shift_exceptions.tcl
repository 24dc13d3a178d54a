source flow/common.tcl
load_stage 6_final
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/hje_top.sdc
set_propagated_clock [all_clocks]

# The shift mode's one false path: hold from reg_clk to the D pins of the
# register port's clk flops, which no shift edge captures. The pins are
# found as the constraints find them.
set covered [get_pins -of_objects [all_registers -clock clk -cells] -filter "full_name =~ u_regport.*/D"]
if {[llength $covered] == 0} {
  error "the exception's pins match nothing"
}
if {[info exists ::env(SHIFT_EXCEPTION_FAULT)]} {
  set_case_analysis 0 [get_pins [get_full_name [lindex [get_cells -of_objects [lindex $covered 0]] 0]]/SE]
}

# PROOF
# Each covered pin must be the D pin of a scan flop whose scan enable is held
# at 1 in shift, so that the flop takes SI and never D.
set out [open $::env(EXCEPTION_REPORT) w]
set faults 0
foreach pin $covered {
  set cell [lindex [get_cells -of_objects $pin] 0]
  set enable [get_pins -quiet [get_full_name $cell]/SE]
  set scan_input [get_pins -quiet [get_full_name $cell]/SI]
  if {[llength $enable] == 0 || [llength $scan_input] == 0} {
    puts $out "NOT A SCAN FLOP [get_full_name $pin] ([get_property $cell ref_name])"
    incr faults
    continue
  }
  set value [sta::pin_sim_logic_value [lindex $enable 0]]
  if {$value ne "1"} {
    puts $out "SE NOT HELD AT 1 [get_full_name $pin] (SE is $value)"
    incr faults
  }
}
puts $out "[llength $covered] D pins covered, $faults not held in scan mode"

# NEED
# Without the exception, the covered pins that miss hold from reg_clk.
unset_path_exceptions -hold -from [get_clocks reg_clk] -to $covered
set short 0
set worst 0.0
foreach path [find_timing_paths -path_delay min -from [get_clocks reg_clk] -to $covered \
    -group_path_count [llength $covered] -endpoint_path_count 1 -slack_max 0.0 -corner fast] {
  set slack [get_property $path slack]
  incr short
  set worst [expr {min($worst, $slack)}]
}
puts $out [format "without it, %d covered pins miss hold from reg_clk at the fast corner, worst %.1f ps" $short $worst]
close $out
puts [exec cat $::env(EXCEPTION_REPORT)]
if {$faults > 0} {
  error "$faults covered pins are not held in scan mode"
}
if {$short == 0} {
  error "no covered pin misses hold without the exception, which is then not needed"
}
