source flow/platform.tcl
set level hje_top
source flow/settings/$level.tcl

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {![info exists partition_views]} {
  set partition_views build/%s/views
}
foreach partition $partition_masters {
  read_lef [format $partition_views $partition]/$partition.lef
}
read_def $::env(LAYOUT_DEF)

# Standard cells are far below a pixel at this size, so the placed top is
# drawn as a density map over the partitions' outlines.
save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {{Heat Maps/Placement Density} true} \
  $::env(LAYOUT_PICTURE)
