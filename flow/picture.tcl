source flow/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
if {![info exists partition_views]} {
  set partition_views build/%s/views
}
foreach partition $partition_masters {
  read_lef [format $partition_views $partition]/$partition.lef
}
read_def $::env(LAYOUT_DEF)

# The supply straps would hide the cells, so the picture leaves them out. A
# small picture shows the placement as a density map instead of cells.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  set picture_width $::env(LAYOUT_PICTURE_WIDTH)
  lappend options -display_option {Nets/Signal false} \
    -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $picture_width {*}$options $::env(LAYOUT_PICTURE)
