source flow/common.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# REFERENCE PINS
# A new netlist can move a pin group along its stretch of edge, since the
# pin placer weighs the nets that reach it. The pins go back to where the
# reference floorplan has them, so that the level keeps its footprint.
set reference [dict create]
set handle [open $pin_reference_def]
set in_pins 0
while {[gets $handle line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {!$in_pins} {
    continue
  } elseif {[regexp {^\s+- (\S+) \+ NET} $line -> name]} {
    set shape {}
    if {![regexp {USE SIGNAL} $line]} {
      set name ""
    }
  } elseif {[regexp {^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set shape [list $layer $x1 $y1 $x2 $y2]
  } elseif {$name ne "" && [regexp {^\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y]} {
    lassign $shape layer x1 y1 x2 y2
    set status [dict get {PLACED PLACED FIXED FIRM} $status]
    dict set reference $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
  }
}
close $handle

set moved 0
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set name [$bterm getName]
  if {![dict exists $reference $name]} {
    error "port $name has no pin in $pin_reference_def"
  }
  lassign [dict get $reference $name] layer x1 y1 x2 y2 status
  set bpins [$bterm getBPins]
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[llength $bpins] == 1 && [[$box getTechLayer] getName] eq $layer && [[lindex $bpins 0] getPlacementStatus] eq $status &&
      [$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2} {
    continue
  }
  foreach bpin $bpins {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
  incr moved
}
if {$signals != [dict size $reference]} {
  error "$signals signal ports here, [dict size $reference] in $pin_reference_def"
}
puts "PINS: $moved of $signals pins moved to their places in $pin_reference_def"

save_stage 2_floorplan
write_def $build_dir/2_floorplan.def
