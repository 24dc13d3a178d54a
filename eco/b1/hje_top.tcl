# SCAN CHAIN 5
# Chain 5 of the B0 top holds eight stages from reg_clk into clk. After the
# restitch one is left, which 34 spare gates delay by about 270 ps at the
# fast corner, since the spare flop that ends the chain is clocked later
# than in A1.
set scan_exit_cells 34
# Every gate of the delay is on the scan path alone, and the limit of a
# functional change does not bind it.
set spare_limit 34
source eco/scan_exit.tcl
