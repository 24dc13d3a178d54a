# laypnr's own options to OpenROAD's commands, read by the layout stages. Its
# tree builder spends skew on timing unless -max_skew bounds it, and takes
# inverters for the tree unless told not to.
set cts_options [list -max_skew $clock_max_skew -no_inverters]
