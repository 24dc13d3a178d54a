# MODE
# func and shift are the sign-off modes. The layout reads the file with no mode
# and leaves scan_en free, so that one run repairs the shift paths as well.
# views is func without the port drivers, for the partition's timing views.
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} else {
    set sdc_mode layout
}
if {$sdc_mode ni {func shift layout views}} {
    error "unknown SDC_MODE $sdc_mode"
}

# CLOCK
if {$sdc_mode eq "shift"} {
    set period 10000
} else {
    set period 943
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The queue banks and the lane buffers have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# SCAN
if {$sdc_mode eq "shift"} {
    # Shift mode: every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode ne "layout"} {
    # Functional mode: the scan path is closed.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PIN BUDGETS
# Every pin is a flop or feeds one, and the outside gets 70% of the period. The
# budget is left unrounded, since a delay below 70% fails the port limit.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set pin_delay [expr {0.70 * $period}]

set control_in [get_ports {rst cfg_node* cmd_* seq_state* seq_join status_sel*}]
set control_out [get_ports {rst_done tx_done rx_done link_error status_word*}]
set host_in [get_ports {host_valid host_data*}]
set host_out [get_ports host_credit]
set lane_in [get_ports lane_credit*]
set lane_out [get_ports {lane_valid* lane0_data* lane1_data*}]
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]

foreach ports [list $control_in $host_in $lane_in $scan_in] {
    set_input_delay {*}$core -max $pin_delay $ports
    set_input_delay {*}$core -min 0 $ports
}
foreach ports [list $control_out $host_out $lane_out $scan_out] {
    set_output_delay {*}$core -max $pin_delay $ports
    set_output_delay {*}$core -min 0 $ports
}

# FABRIC PINS
# These pins run straight to the top's fabric ports along the notch. They get
# the top's 380 ps plus 100 ps for its port buffer and the wire to the edge.
set fabric_in [get_ports {fab_tx_ready fab_rx_valid fab_rx_data*}]
set fabric_out [get_ports {fab_tx_valid fab_tx_data* fab_rx_ready}]
set_input_delay {*}$core -max 480 $fabric_in
set_input_delay {*}$core -min 0 $fabric_in
set_output_delay {*}$core -max 480 $fabric_out
set_output_delay {*}$core -min 0 $fabric_out
