# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform's RC settings, which stops the
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# CORE GRID
# Each rail's straps on M8 and M9 run bump_pitch apart, VSS half a pitch from
# VDD, so that every bump lands on the crossing of two straps of its net.
set core_box [$block getCoreArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ly [expr {[$core_box yMin] / double($dbu)}]
set upper_spacing [expr {$bump_pitch / 2 - $strap_upper_width}]
set upper_offset [expr {$bump_pitch / 4}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M8 -width $strap_upper_width -spacing $upper_spacing \
  -pitch $bump_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M9 -width $strap_upper_width -spacing $upper_spacing \
  -pitch $bump_pitch -offset $upper_offset

# CHANNEL STRAPS
# The rows in the channels and in the south strip lie between the M8 straps,
# which run over the partitions. A pair of M6 straps along each of them, and
# a pair of M5 straps down the channel between the slice columns, carries
# their rails to the M9 straps that cross them.
set channel_pair [expr {2 * $strap_channel_width + $strap_channel_spacing}]
set strip_middle [expr {($core_ly + $row_south - $macro_halo) / 2}]
foreach middle [list $strip_middle [expr {$row_south + $slice_height + $channel_rows / 2}] \
    [expr {$row_north + $slice_height + $channel_shuffle / 2}]] {
  add_pdn_stripe -grid core -layer M6 -width $strap_channel_width -spacing $strap_channel_spacing \
    -pitch $die_height -offset [expr {$middle - $channel_pair / 2 - $core_ly}] -number_of_straps 1
}
set column_middle [expr {$column_west + $slice_width + $channel_columns / 2}]
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $die_width -offset [expr {$column_middle - $core_lx}] -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_upper
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# PARTITION GRID
# The partitions' supply pins are their M5 straps, joined to M8 by stacked
# vias wherever the two cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters
add_pdn_connect -grid partitions -layers {M5 M8}

pdngen

# BUMPS
# A bump sits on every crossing of an M9 and an M8 strap of one net outside
# the notch, and is the net's pin there: a piece of the M9 strap as long as
# the bump's pad. The drop analysis feeds each net at these pins alone.
set m9 [[$db getTech] findLayer M9]
set half_width [expr {$strap_upper_width / 2}]
set half_pad [expr {$bump_pad / 2}]
set bumps [open $build_dir/reports/bumps.txt w]
foreach net_name {VDD VSS} shift {0.0 0.5} kind {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $kind
  set count 0
  for {set x [expr {$core_lx + $bump_pitch / 4 + $shift * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$core_ly + $bump_pitch / 4 + $shift * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$x > $die_width - $half_pad || $y > $die_height - $half_pad || ($x > $notch_x - $half_pad && $y > $notch_y - $half_pad)} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [expr {round(($x - $half_width) * $dbu)}] [expr {round(($y - $half_pad) * $dbu)}] \
        [expr {round(($x + $half_width) * $dbu)}] [expr {round(($y + $half_pad) * $dbu)}]
      $pin setPlacementStatus FIRM
      puts $bumps [format "%s M9 %.3f %.3f" $net_name $x $y]
      incr count
    }
  }
  puts "POWER: $count bumps of $net_name at a pitch of $bump_pitch um"
}
close $bumps
