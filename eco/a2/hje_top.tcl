# SCAN CHAIN 5
# Chain 5 of the A1 top holds twelve stages from reg_clk into clk. After
# the restitch one is left, which 30 spare gates delay by about 250 ps at
# the fast corner.
set scan_exit_cells 30
source eco/scan_exit.tcl
