# Places each macro of macro_places against the core edge or at the fraction
# of the core that its entry names. The kit's memories have every signal pin
# on their west edge in R0, so MY turns the pins east.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc snap {value step direction} {
  set units [expr {$value / $step}]
  set units [expr {$direction eq "up" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
  return [expr {$units * $step}]
}

proc find_macro {block pattern} {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macro pattern $pattern matches [llength $matches] macros"
  }
  return [lindex $matches 0]
}

proc place_macro_at {inst x y facing} {
  global dbu
  set orient [dict get {west R0 east MY} $facing]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "MACRO: %s %s at %.3f %.3f %s, pins face %s" \
    [$inst getName] [[$inst getMaster] getName] $x $y $orient $facing]
}

set placed {}

# SINGLE MACROS
foreach place $macro_places {
  lassign $place pattern x_anchor y_anchor facing
  set inst [find_macro $block $pattern]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  switch $x_anchor {
    west    { set x [snap $core_lx $macro_step_x up] }
    east    { set x [snap [expr {$core_ux - $width}] $macro_step_x down] }
    default { set x [snap [expr {$core_lx + $x_anchor * ($core_ux - $core_lx) - $width / 2}] $macro_step_x down] }
  }
  switch $y_anchor {
    south   { set y [snap $core_ly $macro_step_y up] }
    north   { set y [snap [expr {$core_uy - $height}] $macro_step_y down] }
    default { set y [snap [expr {$core_ly + $y_anchor * ($core_uy - $core_ly) - $height / 2}] $macro_step_y down] }
  }
  place_macro_at $inst $x $y $facing
  lappend placed $inst
}

# MACRO ROWS
# A row runs along the north or south core edge between two fractions of the
# core width. Each macro keeps an equal gap on the side its pins face, which
# is where its wires leave for the logic.
foreach row $macro_rows {
  lassign $row edge start end facing patterns
  set insts {}
  set widths 0.0
  foreach pattern $patterns {
    set inst [find_macro $block $pattern]
    lappend insts $inst
    set widths [expr {$widths + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  set row_lx [expr {$core_lx + $start * ($core_ux - $core_lx)}]
  set row_ux [expr {$core_lx + $end * ($core_ux - $core_lx)}]
  set gap [expr {($row_ux - $row_lx - $widths) / [llength $insts]}]
  if {$gap < 2 * $macro_halo} {
    error "macro row on the $edge edge leaves gaps of [format %.2f $gap] um"
  }
  set x [expr {$facing eq "west" ? $row_lx + $gap : $row_lx}]
  foreach inst $insts {
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {$edge eq "south" ? [snap $core_ly $macro_step_y up] : [snap [expr {$core_uy - $height}] $macro_step_y down]}]
    place_macro_at $inst [snap $x $macro_step_x down] $y $facing
    lappend placed $inst
    set x [expr {$x + [$master getWidth] / double($dbu) + $gap}]
  }
}

# Every macro must have an entry, lie in the core and keep its halo clear of
# the others.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch $placed $inst] < 0} {
    error "macro [$inst getName] has no entry in macro_places"
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      error "macros [$inst getName] and [$other getName] are closer than the halo"
    }
  }
}

# PIN ACCESS
# The register files' supply pins on M4 begin 24 nm inside the edge, level
# with their signal pins, so a V4 dropped onto a signal pin takes an M4
# enclosure that reaches the supply pin. A level that names the cut layer
# and margins in macro_pin_cut_block gets that cut blocked over every signal
# pin on M4, and the router reaches the pins on M4 from outside the macro.
if {[info exists macro_pin_cut_block]} {
  lassign $macro_pin_cut_block cut_name margin_x margin_y
  set cut_layer [[[ord::get_db] getTech] findLayer $cut_name]
  set margin_x [expr {round($margin_x * $dbu)}]
  set margin_y [expr {round($margin_y * $dbu)}]
  set blocked 0
  foreach inst $placed {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "M4"} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $rect
          odb::dbObstruction_create $block $cut_layer [expr {[$rect xMin] - $margin_x}] [expr {[$rect yMin] - $margin_y}] \
            [expr {[$rect xMax] + $margin_x}] [expr {[$rect yMax] + $margin_y}]
          incr blocked
        }
      }
    }
  }
  puts "MACRO: $cut_name blocked over $blocked signal pins"
}
