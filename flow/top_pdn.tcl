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
# The rows in the channels and in the south strip lie between the M8 straps.
# A pair of M6 straps along each of them carries their rails to the M9
# straps that cross them.
#
# The M8 straps are then set where they keep clear of two things: the M6
# pairs, whose stacked vias to M9 find no room under an M8 strap, and the
# pin edges of the slices, where the stacked vias from the slices' M5
# straps to M8 would block the top's wires to the pins.
set core_box [$block getCoreArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ly [expr {[$core_box yMin] / double($dbu)}]
set core_uy [expr {[$core_box yMax] / double($dbu)}]
set strip_middle [expr {($core_ly + $row_south - $macro_halo) / 2}]
set channel_middles [list $strip_middle [expr {$row_south + $slice_height + $channel_rows / 2}] \
  [expr {$row_north + $slice_height + $channel_shuffle / 2}]]
set half_pitch [expr {$bump_pitch / 2}]
set half_upper [expr {$strap_upper_width / 2}]
set pair_half [expr {$strap_channel_width + $strap_channel_spacing / 2}]
set kept_clear {}
foreach middle $channel_middles {
  lappend kept_clear [list [expr {$middle - $pair_half - $half_upper - $strap_clearance}] \
    [expr {$middle + $pair_half + $half_upper + $strap_clearance}]]
}
foreach edge [list [expr {$row_south + $slice_height}] [expr {$row_north + $slice_height}]] {
  lappend kept_clear [list [expr {$edge - $pin_access_depth - $half_upper}] [expr {$edge + $half_upper}]]
}
lappend kept_clear [list [expr {$notch_y - $core_margin_y - $half_upper - $strap_clearance}] [expr {$notch_y + $half_upper}]]
set best_clearance -1e9
for {set step 0} {$step < 400} {incr step} {
  set offset [expr {$step * $half_pitch / 400}]
  set clearance 1e9
  for {set y [expr {$core_ly + $offset}]} {$y < $core_uy} {set y [expr {$y + $half_pitch}]} {
    foreach band $kept_clear {
      lassign $band low high
      set clearance [expr {min($clearance, max($low - $y, $y - $high))}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set offset_y [snap $offset 0.048]
  }
}
if {$best_clearance < 0} {
  error "no place for the M8 straps keeps clear of the channel straps and the slices' pin edges"
}
# The M9 straps are centred across the core, as far as the notch's west
# edge allows: a strap that crosses it is cut to a narrow piece there, too
# close to its neighbour of the other net.
set core_width [expr {([$core_box xMax] - [$core_box xMin]) / double($dbu)}]
set half_m9 [expr {$strap_m9_width / 2}]
set centred [expr {($core_width - floor($core_width / $half_pitch) * $half_pitch) / 2}]
set notch_edge [list [expr {$notch_x - $core_margin_x - $core_lx}] [expr {$notch_x - $core_lx}]]
set best_clearance -1e9
for {set step 0} {$step < 400} {incr step} {
  set offset [expr {$centred + ($step % 2 ? -1 : 1) * ($step / 2) * $strap_m9_pitch / 400}]
  set clearance 1e9
  for {set x [expr {fmod($offset, $strap_m9_pitch / 2)}]} {$x < $core_width} {set x [expr {$x + $strap_m9_pitch / 2}]} {
    lassign $notch_edge low high
    set clearance [expr {min($clearance, max($low - $x - $half_m9, $x - $half_m9 - $high))}]
  }
  if {$clearance > $best_clearance + 0.001} {
    set best_clearance $clearance
    set offset_x [snap $offset 0.048]
  }
}
if {$best_clearance < 0} {
  error "no place for the M9 straps keeps clear of the notch's west edge"
}
puts [format "POWER: M9 straps from %.3f um east of the core, %.2f um clear of the notch" $offset_x $best_clearance]

set upper_spacing [expr {$half_pitch - $strap_upper_width}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M8 -width $strap_upper_width -spacing $upper_spacing \
  -pitch $bump_pitch -offset $offset_y
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing [expr {$strap_m9_pitch / 2 - $strap_m9_width}] \
  -pitch $strap_m9_pitch -offset [expr {fmod($offset_x, $strap_m9_pitch)}]

# CHANNEL STRAPS
# The channel between the slice columns gets a pair of M5 straps, which
# meet the M8 straps that cross it.
set channel_pair [expr {$strap_channel_width + $strap_channel_spacing}]
foreach middle $channel_middles {
  add_pdn_stripe -grid core -layer M6 -width $strap_channel_width -spacing $strap_channel_spacing \
    -pitch $die_height -offset [expr {$middle - $channel_pair / 2 - $core_ly}] -number_of_straps 1
}
set column_middle [expr {$column_west + $slice_width + $channel_columns / 2}]
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $die_width -offset [expr {$column_middle - $core_lx}] -number_of_straps 1

# Stacked vias keep their cuts 78 nm apart and their M6 and M7 pieces at the
# least width, because the kit's rules want 45 nm between V6 cuts, at most
# 640 nm of M6 or M7 across a wire, and a cut as wide as the wire it sits in.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_stack -min_width_layers {M6 M7}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_upper -min_width_layers {M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# PARTITION GRID
# The partitions' supply pins are their M5 straps. The M8 straps over them
# join each pin through a stacked via at every crossing, with one V5 and one
# V6 cut on each M6 piece along the M8 strap.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters
add_pdn_stripe -grid partitions -layer M8 -width $strap_partition_width \
  -spacing [expr {$strap_partition_pitch / 2 - $strap_partition_width}] \
  -pitch $strap_partition_pitch -offset $strap_partition_offset
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $cut_pitch_stack -split_cuts [list M6 $cut_pitch_split]
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

pdngen

# VIA ENCLOSURES
# The kit's generate rule for V7 gives M7 no enclosure, so the M7 piece of
# each stacked via ends flush with its first and last cut, and those cuts
# have no M7 beyond them on any side but one. The kit's rules want 11 nm of
# M7 on two opposite sides of a V7 cut (V7.M7.EN.1), and 20 nm of M8 on two
# opposite sides of a V8 cut (V8.M8.EN.1), which the M8 pieces of the
# channel stacks, cut to their arrays, give none of at their corners. Each
# generated via gets those enclosures along its piece; its cuts stay.
set enclosure_rules {M7 {y 0.011} M8 {y 0.020}}
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  set bottom [[$params getBottomLayer] getName]
  if {![dict exists $enclosure_rules $bottom]} {
    continue
  }
  lassign [dict get $enclosure_rules $bottom] axis least_um
  set least [expr {round($least_um * $dbu)}]
  if {$axis eq "y" && [$params getYBottomEnclosure] < $least && [$params getXBottomEnclosure] < $least} {
    $params setYBottomEnclosure $least
    $via setViaParams $params
    puts "POWER: [$via getName] gets $least_um um of $bottom enclosure along y"
  }
}

# BUMPS
# A bump sits on every crossing of an M9 and an M8 strap of one net, and is
# the net's pin there: a piece of the M9 strap as long as the bump's pad. The
# pad is centred on the crossing, or ends at it where the M9 strap ends
# there, at the die's north edge and below the notch. The drop analysis
# feeds each net at these pins alone.
set m9 [[$db getTech] findLayer M9]
set half_width [expr {$strap_m9_width / 2}]
set half_pad [expr {$bump_pad / 2}]
set bumps [open $build_dir/reports/bumps.txt w]
foreach net_name {VDD VSS} shift {0.0 0.5} kind {POWER GROUND} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $kind
  set count 0
  for {set x [expr {$core_lx + $offset_x + $shift * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$core_ly + $offset_y + $shift * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set pad {}
      foreach centre [list $y [expr {$y - $half_pad}] [expr {$y + $half_pad}]] {
        set box [list [expr {round(($x - $half_width) * $dbu)}] [expr {round(($centre - $half_pad) * $dbu)}] \
          [expr {round(($x + $half_width) * $dbu)}] [expr {round(($centre + $half_pad) * $dbu)}]]
        foreach strap $straps {
          if {$pad eq "" && [lindex $strap 0] <= [lindex $box 0] && [lindex $strap 1] <= [lindex $box 1] &&
              [lindex $strap 2] >= [lindex $box 2] && [lindex $strap 3] >= [lindex $box 3]} {
            set pad $box
            set pad_y $centre
          }
        }
      }
      if {$pad eq ""} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 {*}$pad
      $pin setPlacementStatus FIRM
      puts $bumps [format "%s M9 %.3f %.3f" $net_name $x $pad_y]
      incr count
    }
  }
  puts "POWER: $count bumps of $net_name at a pitch of $bump_pitch um"
}
close $bumps
