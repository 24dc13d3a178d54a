# SCAN CHAIN 5
# Chain 5 of the B0 top holds 20 stages from reg_clk into clk. After the
# restitch one is left, which 38 spare gates delay by about 300 ps at the
# fast corner, since the spare flop that ends the chain is clocked later
# than in A1.
set scan_exit_cells 38
# The flops before chain 5's new order arrive earlier than its latest clk
# flop for 187 flops back. Joined to the order, they spread it over the
# register file, and its long new stages broke the slew limit at SS (412 ps
# at spare_7_14/SI against 320). No flop joins, and four spare inverters
# delay the stage into the order, which flat timing read 9.2 ps short of
# hold at FF without them and sign-off held by 0.1 ps at FF with two.
set scan_entry_joins 0
set scan_entry_cells 4
# Every gate of the delays is on the scan path alone, and the limit of a
# functional change does not bind it.
set spare_limit 42
source eco/scan_exit.tcl

# ROUTING
# Nets whose pins stay keep their wires, so that M1 and V1 differ from the
# start on the rewired nets alone.
set hold_other_nets 1
# The respin keeps M1, so each V1 landing stays inside its M1 pin.
set via_in_pin_layer M1
