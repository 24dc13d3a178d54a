# laypnr's own options to OpenROAD's commands, read by the layout stages. Its
# tree builder spends skew on timing unless -max_skew bounds it, and takes
# inverters for the tree unless told not to.
set cts_options [list -max_skew $clock_max_skew -no_inverters]

# The ECO's setup repair weighs cell area against period, and gave up on a
# 0.6 ps miss as not worth its area at the default weight.
set eco_opt_config [list -area_per_period 20]

# laypnr's repairs also cure nets that switching neighbours may slow, over
# and into hardened blocks, which no sign-off limit asks for. A level that
# sets crosstalk_repair to 0 turns the cures off. The setting is kept in the
# database, so flow/design_settings.tcl runs these commands once, after the
# floorplan.
set design_commands {}
if {[info exists crosstalk_repair] && !$crosstalk_repair} {
  lappend design_commands {set_signoff_parts -noise_cures 0}
}
