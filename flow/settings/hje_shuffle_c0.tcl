source flow/settings/hje_shuffle.tcl
set level hje_shuffle

# FLOORPLAN
# Nine memories and a gap of two halos each fill a row from 1% to 99% of the
# core width, which sets the width. The height follows from the content at
# the start utilization of the C0 plan, below the slices' because the band
# between the rows carries every bus across the partition.
set utilization 0.57
set core_fixed_width 114.048

# MACROS
set macro_rows [lmap row $macro_rows {lreplace $row 1 2 0.01 0.99}]

# POWER GRID
# The narrower core keeps fewer M5 straps, which are the supply pins that the
# top feeds, and the top's drop at the shuffle grows with the current each
# pin carries. A pitch of 4.32 um gives 26 pins a net where B0 has 23.
set strap_pitch 4.32
set strap_spacing 2.04

# PLACEMENT
set place_density 0.60

# SCAN
set scan_leaf_order 1

# CLOCK TREE
set macro_clock_pins {}

# REPAIR
# Hold repair keeps 20 ps of setup in hand, as at the top, because the leaf
# order leaves most hold buffers on functional paths, some of which are
# setup critical.
set hold_repair_options {-setup_margin 20}
