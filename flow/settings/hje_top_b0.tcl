source flow/settings/hje_top.tcl
set level hje_top

# FLOORPLAN
set partition_views build/b0/%s/views

# PINS
set pin_reference_def build/hje_top/2_floorplan.def
