# MODE
# func and shift are the sign-off modes. The layout reads the file with no mode
# and leaves scan_en free, so that one run repairs the shift paths as well.
# views is func without the port drivers, for the hand-off timing views.
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} else {
    set sdc_mode layout
}
if {$sdc_mode ni {func shift layout views}} {
    error "unknown SDC_MODE $sdc_mode"
}

# CLOCKS
# In shift mode the tester pulses both clocks together at 10 ns, so they are
# timed there as one clock.
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set register_period 10000
} else {
    set core_period 943
    set register_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Host and results, west edge
set host_in [get_ports {host_in_valid host_in_data*}]
set host_out [get_ports host_in_ready]
set result_in [get_ports res_out_ready]
set result_out [get_ports {res_out_valid res_out_data*}]
foreach ports [list $host_in $result_in] {
    set_input_delay {*}$core -max 470 $ports
    set_input_delay {*}$core -min 0 $ports
}
foreach ports [list $host_out $result_out] {
    set_output_delay {*}$core -max 470 $ports
    set_output_delay {*}$core -min 0 $ports
}

# Fabric, notch edges
set fabric_in [get_ports {fab_tx_ready fab_rx_valid fab_rx_data*}]
set fabric_out [get_ports {fab_tx_valid fab_tx_data* fab_rx_ready}]
set_input_delay {*}$core -max 380 $fabric_in
set_input_delay {*}$core -min 0 $fabric_in
set_output_delay {*}$core -max 380 $fabric_out
set_output_delay {*}$core -min 0 $fabric_out

# Register port, south edge
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 2250 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 2250 $register_out
set_output_delay {*}$register -min 0 $register_out

# Scan, south edge
# The tester gets half the core period at either end of a chain.
set scan_delay [expr {round(0.5 * $core_period)}]
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core -max $scan_delay $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $scan_delay $scan_out
set_output_delay {*}$core -min 0 $scan_out

# RESETS
# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers. Each
# gets a zero input delay on its own clock only so that the layout's check
# finds the first stages constrained. The bound below is what times them.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]

# The wire from each reset pin to its first stage is bounded to one core
# period, and hold is not checked because the pins have no real clock.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n reg_rst_n}]
# Asynchronous reset pins, as above: no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER PORT CROSSING
if {$sdc_mode eq "shift"} {
    # Every flop takes SI while scan_en is high, so no shift edge captures a
    # D pin. The register port's clk flops are clocked about 230 ps after its
    # reg_clk flops, and hold from reg_clk to their D pins is not checked in
    # shift. Hold to every SI pin, and setup everywhere, stay timed.
    set port_core_d [get_pins -of_objects [all_registers -clock clk -cells] -filter "full_name =~ u_regport.*/D"]
    set_false_path -hold -from [get_clocks reg_clk] -to $port_core_d
} else {
    # clk and reg_clk are asynchronous. Every path between them ends in a
    # synchronizer or on data that stays stable until a synchronized toggle
    # enables its capture, two core clocks later at the earliest. One core period
    # of delay keeps that data settled before the capture.
    set_max_delay -ignore_clock_latency 943 -from [get_clocks reg_clk] -to [get_clocks clk]
    # Same bound in the other direction, for the acknowledge toggle and read data.
    set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks reg_clk]
    # Hold between unrelated edges has no meaning: no hold check from reg_clk to clk.
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
    # No hold check from clk to reg_clk either.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
if {$sdc_mode eq "layout"} {
    # A scan input reaches a reg_clk flop only in shift, where both clocks are
    # one 10 ns tester clock and the sign-off's shift mode times the path. The
    # bound from clk to reg_clk above starts at the port's budget, which
    # already holds the mean clk arrival, so it cannot be met there.
    set_false_path -setup -from [get_ports scan_in*] -to [get_clocks reg_clk]
}
