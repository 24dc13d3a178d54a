# Run by openroad, which draws what the router's database can't. Reads the
# DEF named by LAYOUT_DEF and writes LAYOUT_PICTURE.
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
foreach partition $partition_masters {
  read_lef build/$partition/views/$partition.lef
}
read_def $::env(LAYOUT_DEF)

save_image -width $picture_width $::env(LAYOUT_PICTURE)
