source flow/common.tcl
load_stage 3_place

# The placed abstract lets the top floorplan start before the partition is
# routed. Its pins and outline are final, its blockages are not.
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/${level}_early.lef
