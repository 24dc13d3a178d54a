source flow/common.tcl

read_verilog $build_dir/synth.v
link_design $level
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_size {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "no block view of $name"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# OUTLINE
# The slices form a two by two array in the south band. The shuffle stands
# north of it, against the notch, and the top logic takes the rest of the
# north band to the west.
lassign [master_size $db hje_slice] slice_width slice_height
lassign [master_size $db hje_shuffle] shuffle_width shuffle_height

set column_west $edge_west
set column_east [expr {$column_west + $slice_width + $channel_columns}]
set row_south $edge_south
set row_north [expr {$row_south + $slice_height + $channel_rows}]
set shuffle_y [expr {$row_north + $slice_height + $channel_shuffle}]
set die_width [snap [expr {$column_east + $slice_width + $edge_east}] $width_step]
set die_height [snap [expr {$shuffle_y + $shuffle_height + $edge_north}] $height_step]

set notch_x [snap [expr {(1 - $notch_width_share) * $die_width}] $width_step]
set notch_y [expr {$shuffle_y - $notch_gap}]
set shuffle_x [snap [expr {$notch_x - $notch_gap - $shuffle_width}] $width_step]
set logic_width [expr {$shuffle_x - $edge_west}]
if {$logic_width < 20.0} {
  error "the top logic keeps only [format %.1f $logic_width] um beside the shuffle"
}

set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_east [expr {$die_width - $core_margin_x}]
set core_north [expr {$die_height - $core_margin_y}]
set core [list $core_margin_x $core_margin_y $core_east $core_margin_y \
  $core_east [expr {$notch_y - $core_margin_y}] [expr {$notch_x - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
  [expr {$notch_x - $core_margin_x}] $core_north $core_margin_x $core_north]
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

set notch_width [expr {$die_width - $notch_x}]
set notch_height [expr {$die_height - $notch_y}]
set die_area [expr {$die_width * $die_height - $notch_width * $notch_height}]
puts [format "OUTLINE: die %.3f x %.3f um, notch %.3f x %.3f um (%.0f%% of the width, %.0f%% of the height), area %.1f um2" \
  $die_width $die_height $notch_width $notch_height [expr {100 * $notch_width / $die_width}] \
  [expr {100 * $notch_height / $die_height}] $die_area]
puts [format "OUTLINE: top logic %.3f x %.3f um beside the shuffle" $logic_width $shuffle_height]

# SCAN FLOPS
# Each flop becomes the scan flop of the same drive and flavour. SDFH has the
# same QN as DFFHQN, so the data path keeps its polarity.
set scan_enable [$block findNet $scan_enable_port]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [regexp {^(ICG|SDF)} [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    error "no scan twin for [$inst getName] ([$master getName])"
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN: $swapped flops swapped for scan flops"

# PARTITIONS
set corners_of_band [dict create \
  south_west [list $column_west $row_south] \
  south_east [list $column_east $row_south] \
  north_west [list $column_west $row_north] \
  north_east [list $column_east $row_north] \
  notch [list $shuffle_x $shuffle_y]]
set partition_boxes {}
foreach place $partition_places {
  lassign $place name master spot
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "no partition $name of $master"
  }
  lassign [dict get $corners_of_band $spot] x y
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  lappend partition_boxes [list $name $lx $ly $ux $uy]
  create_blockage -region [list [expr {max($lx - $macro_halo, 0)}] [expr {max($ly - $macro_halo, 0)}] \
    [expr {min($ux + $macro_halo, $die_width)}] [expr {min($uy + $macro_halo, $die_height)}]]
  puts [format "PARTITION: %s %s at %.3f %.3f, %.3f x %.3f um" $name $master $lx $ly [expr {$ux - $lx}] [expr {$uy - $ly}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "partition [$inst getName] has no entry in partition_places"
  }
}

# NOTCH
# The fabric port controller owns the notch. The supply grid is kept out of
# it by obstructions on every layer, which go again once the grid is built:
# the router treats the notch as an obstruction of its own, and an
# obstruction that touches the notch pins would short them.
set notch_obstructions {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend notch_obstructions [odb::dbObstruction_create $block $layer \
      [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
  }
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# POWER GRID
source flow/$pdn_script
foreach obstruction $notch_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# DIE EDGE PINS
# A group keeps its ports together in bus order, unless it is marked free:
# then each port goes to the place on its stretch of edge nearest to what it
# serves.
set grouped {}
foreach group $pin_groups {
  lassign $group edge start end patterns order
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[lsearch -exact $grouped $name] >= 0} {
        continue
      }
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    if {[llength $bits] == 0} {
      error "pin pattern $pattern matches no free port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  lappend grouped {*}$names
  set region [format "%s:%.3f-%.3f" $edge [expr {$start * $length}] [expr {$end * $length}]]
  if {$order eq "free"} {
    set_io_pin_constraint -pin_names $names -region $region
  } else {
    set_io_pin_constraint -pin_names $names -region $region -group -order
  }
  puts "PINS: [llength $names] on $region"
}

# NOTCH PINS
# A transmit pin stands level with the shuffle pin of its net, so that the
# wires cross the strip straight. The receive pins run east from the notch's
# corner, the one whose shuffle pin is highest first, which evens out the
# lengths of the wires that turn the corner.
proc partner_position {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
    }
  }
  error "port $port reaches no partition pin"
}

foreach group $notch_pin_groups {
  lassign $group edge start end patterns
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      lassign [partner_position $block $name] x y
      lappend ports [list $name [expr {$y / double($dbu)}]]
      lappend grouped $name
    }
  }
  set layer [expr {$edge eq "vertical" ? $pin_layer_horizontal : $pin_layer_vertical}]
  set pitch [expr {[[[$db getTech] findLayer $layer] getPitch] / double($dbu)}]
  set least [expr {$pin_min_distance * $pitch}]
  if {$edge eq "vertical"} {
    set ports [lsort -real -index 1 $ports]
    set low [expr {$notch_y + $start * $notch_height}]
    set high [expr {$notch_y + $end * $notch_height}]
    set positions {}
    set previous [expr {$low - $least}]
    foreach port $ports {
      set position [expr {max([lindex $port 1], $previous + $least)}]
      lappend positions $position
      set previous $position
    }
    if {$previous > $high} {
      error "the notch's vertical edge has no room for [llength $ports] pins"
    }
  } else {
    set ports [lsort -real -decreasing -index 1 $ports]
    set low [expr {$notch_x + $start * $notch_width}]
    set high [expr {$notch_x + $end * $notch_width}]
    set step [expr {floor(($high - $low) / [llength $ports] / $pitch) * $pitch}]
    if {$step < $least} {
      error "the notch's horizontal edge has no room for [llength $ports] pins"
    }
    set positions {}
    for {set index 0} {$index < [llength $ports]} {incr index} {
      lappend positions [expr {$low + $index * $step}]
    }
  }
  # Each pin is snapped to a track of its layer. The router takes the notch
  # for a wide obstruction, so a pin stops two pitches short of the notch's
  # edge, beyond the layer's 72 nm spacing to wide metal.
  set setback [expr {2 * $pitch}]
  set tech_layer [[$db getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set pattern [expr {$edge eq "vertical" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  set offset [expr {[lindex $pattern 0] / double($dbu)}]
  set pin_width [expr {[$tech_layer getWidth] / double($dbu)}]
  set pin_length [expr {2 * $pitch}]
  foreach port $ports position $positions {
    set name [lindex $port 0]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer $layer -location [list [expr {$notch_x - $setback - $pin_length / 2}] $position] \
        -pin_size [list $pin_length $pin_width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position [expr {$notch_y - $setback - $pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
    }
  }
  puts [format "PINS: %d on the notch's %s edge from %.3f to %.3f um" [llength $ports] $edge \
    [lindex $positions 0] [lindex $positions end]]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $grouped [$bterm getName]] < 0} {
    error "port [$bterm getName] has no pin group"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance -min_distance_in_tracks

# CHANNELS
# Each channel's width is checked against the density of the nets that must
# run along it, from the partition pins and the top logic's centre.
set work $build_dir/channels
file mkdir $work
set layout [open $work/layout.txt w]
puts $layout "logic [expr {$edge_west + $logic_width / 2}] [expr {$shuffle_y + $shuffle_height / 2}]"
foreach box $partition_boxes {
  puts $layout "partition $box"
}
set channel_top [expr {$row_north + $slice_height}]
puts $layout "channel columns vertical [expr {$column_west + $slice_width}] $row_south $column_east $channel_top $channel_columns"
puts $layout "channel rows horizontal $column_west [expr {$row_south + $slice_height}] [expr {$column_east + $slice_width}] $row_north $channel_rows"
puts $layout "channel shuffle horizontal $column_west $channel_top [expr {$column_east + $slice_width}] $shuffle_y $channel_shuffle"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in [list $scan_enable_port]} {
    continue
  }
  set terminals {}
  set partition_pins 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend terminals [format "pin %s %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr partition_pins
    } elseif {"logic" ni $terminals} {
      lappend terminals logic
    }
  }
  if {$partition_pins == 0} {
    continue
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend terminals [format "port %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  puts $layout "net [$net getName] [join $terminals { ; }]"
}
close $layout
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python flow/top_channels.py $work/layout.txt --tracks {*}$channel_tracks_per_um \
  --share $channel_track_share --halo $macro_halo --max $channel_max]

save_stage 2_floorplan
write_def $build_dir/2_floorplan.def
report_stage 2_floorplan die_width_um [format %.3f $die_width] die_height_um [format %.3f $die_height] \
  notch_width_um [format %.3f $notch_width] notch_height_um [format %.3f $notch_height] \
  die_area_um2 [format %.1f $die_area]
