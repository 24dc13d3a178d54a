# A stepping's top is timed against that stepping's partitions.
set partition_views $::env(PARTITION_VIEWS)
source flow/views.tcl
