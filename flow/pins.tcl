# Each entry of pin_groups holds its ports together, in bus order, on a
# stretch of one die edge given as fractions of that edge.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set grouped {}
foreach group $pin_groups {
  lassign $group edge start end patterns
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[lsearch -exact $grouped $name] >= 0} {
        continue
      }
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
      unset -nocomplain index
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
  set_io_pin_constraint -pin_names $names -region $region -group -order
  puts "PINS: [llength $names] on $region"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $grouped [$bterm getName]] < 0} {
    error "port [$bterm getName] has no entry in pin_groups"
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance -min_distance_in_tracks
