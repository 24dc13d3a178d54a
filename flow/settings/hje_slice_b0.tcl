source flow/settings/hje_slice.tcl
set level hje_slice

# PINS
set pin_reference_def build/hje_slice/2_floorplan.def

# CLOCK TREE
# Each memory clock pin hangs on its own clock gate in B0, so no macro pin is
# moved. The gates' CLK pins are sinks of the register tree, and the memories
# are clocked one gate delay after the flops.
set macro_clock_pins {}
