# SCAN CHAIN 5
# Chain 5 of the A1 top holds 19 stages from reg_clk into clk. After the
# restitch one is left, which 26 spare gates delay by about 215 ps at the
# fast corner. Fewer gates than B1 leave A1's top at its 2% of unused
# spares.
set scan_exit_cells 26
source eco/scan_exit.tcl

# ROUTING
# Nets whose pins stay keep their wires, so that M1 and V1 differ from the
# start on the rewired nets alone.
set hold_other_nets 1
# The respin keeps M1, so each V1 landing stays inside its M1 pin.
set via_in_pin_layer M1
