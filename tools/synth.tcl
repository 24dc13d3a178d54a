set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The kit's files come first because the first Liberty sets the units (ps, fF);
# the SRAM and partition views are in ns and pF.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(CELL_LIBS)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef {*}$::env(LEFS)

# SOURCES
set boxes {}
foreach box $::env(BOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $level {*}$boxes {*}$::env(SOURCES)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so
# that every register of the RTL pairs with one cell in the equivalence and
# sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESETS)

# LOGIC
# The CRCs are written bit by bit, which leaves long XOR chains. Rebuilt as
# parity networks, the shuffle's receive check went from 411 ps late to met.
set_design_rules -rebuild parities

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# Port budgets count from the registers' mean clock arrival, so the depth of
# the clock tree is not charged to the port paths.
set_layout_estimate -figures {latency 0}

# BUILD
synthesize -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
