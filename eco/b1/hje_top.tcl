# SCAN CHAIN 5
# Chain 5 of the B0 top holds 13 stages from reg_clk into clk. After the
# restitch one is left, which 38 spare gates delay by about 300 ps at the
# fast corner, since the spare flop that ends the chain is clocked later
# than in A1.
set scan_exit_cells 38
# Every gate of the delay is on the scan path alone, and the limit of a
# functional change does not bind it.
set spare_limit 38
source eco/scan_exit.tcl

# ROUTING
# Nets whose pins stay keep their wires, so that M1 and V1 differ from the
# start on the rewired nets alone.
set hold_other_nets 1
# The respin keeps M1, so each V1 landing stays inside its M1 pin.
set via_in_pin_layer M1
