source flow/settings/hje_slice.tcl
set level hje_slice

# FLOORPLAN
# The banks are 84 um tall and stand on the south edge. The core keeps a band
# of rows above their halo, whose rails are the only way into the M5 straps
# over the banks, and its width follows from the content at the start
# utilization of the C0 plan.
set utilization 0.70
set core_fixed_height 88.56

# PLACEMENT
# The logic column between the banks carries about 58% of cells once the
# tree and repair are in.
set place_density 0.65

# SCAN
# The chains are stitched again after the clock tree, leaf by leaf.
set scan_leaf_order 1

# CLOCK TREE
# Each memory clock pin hangs on its own clock gate, so no macro pin is moved.
set macro_clock_pins {}

# REPAIR
# Hold repair keeps 20 ps of setup in hand, as at the top, because the leaf
# order leaves most hold buffers on functional paths, some of which are
# setup critical.
set hold_repair_options {-setup_margin 20}
