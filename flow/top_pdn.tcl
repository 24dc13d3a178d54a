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
set upper_offset [expr {$bump_pitch / 4 - $strap_upper_width / 2}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M8 -width $strap_upper_width -spacing $upper_spacing \
  -pitch $bump_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M9 -width $strap_upper_width -spacing $upper_spacing \
  -pitch $bump_pitch -offset $upper_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# PARTITION GRID
# The partitions' supply pins are their M5 straps, joined to M8 by stacked
# vias wherever the two cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters
add_pdn_connect -grid partitions -layers {M5 M8}

pdngen

# BUMPS
# A bump sits on every crossing of an M9 and an M8 strap of one net outside
# the notch. The list gives each bump's centre for the drop analysis.
set bumps [open $build_dir/reports/bumps.txt w]
set count 0
foreach net {VDD VSS} shift {0.0 0.5} {
  for {set x [expr {$core_lx + $bump_pitch / 4 + $shift * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$core_ly + $bump_pitch / 4 + $shift * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set clear [expr {$bump_pad / 2}]
      if {$x > $die_width - $clear || $y > $die_height - $clear || ($x > $notch_x - $clear && $y > $notch_y - $clear)} {
        continue
      }
      puts $bumps [format "%s M9 %.3f %.3f" $net $x $y]
      incr count
    }
  }
}
close $bumps
puts "POWER: $count bumps at a pitch of $bump_pitch um for each net"
