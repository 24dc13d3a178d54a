# laypnr's own options to OpenROAD's commands, read by the layout stages. Its
# tree builder spends skew on timing unless -max_skew bounds it, and takes
# inverters for the tree unless told not to.
set cts_options [list -max_skew $clock_max_skew -no_inverters]

# The ECO's setup repair weighs cell area against period, and gave up on a
# 0.6 ps miss as not worth its area at the default weight.
set eco_opt_config [list -area_per_period 20]
