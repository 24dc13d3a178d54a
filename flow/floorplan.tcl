source flow/common.tcl

read_verilog $build_dir/synth.v
link_design $level
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# CORE SIZE
# Flops are counted at the area of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
if {[info exists core_fixed_height]} {
  set core_height $core_fixed_height
  set core_width [expr {round($core_target / $core_height / $width_step) * $width_step}]
} elseif {[info exists core_fixed_width]} {
  set core_width $core_fixed_width
  set core_height [expr {round($core_target / $core_width / $height_step) * $height_step}]
} else {
  set core_width [expr {round(sqrt($core_target / $aspect_ratio) / $width_step) * $width_step}]
  set core_height [expr {round($core_target / $core_width / $height_step) * $height_step}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "CORE: cells %.1f um2, macros %.1f um2, target %.1f um2 at %.0f%%" \
  $cell_area $macro_area $core_target [expr {100 * $utilization}]]
puts [format "CORE: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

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

# MACROS
source flow/macros.tcl

# MACRO TIES
# Synthesis ties the constant inputs of all macros to one cell, which the
# repair would split into a cell for every pin. Each macro gets a tie cell
# of its own instead, kept by dont_touch, so that its tied pins share one
# short net along its pin edge.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set ties [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
      dict lappend ties [[$driver getInst] getMaster] $iterm
    }
  }
  dict for {master iterms} $ties {
    set name [$inst getName]_[string tolower [string range [$master getName] 0 4]]
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block ${name}_net]
    [$tie getFirstOutput] connect $tie_net
    foreach iterm $iterms {
      set old_net [$iterm getNet]
      $iterm connect $tie_net
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
        odb::dbNet_destroy $old_net
      }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    puts "TIES: [llength $iterms] pins of $name on one tie cell"
  }
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# POWER GRID
source flow/$pdn_script

# PINS
source flow/pins.tcl

save_stage 2_floorplan
write_def $build_dir/2_floorplan.def
report_stage 2_floorplan
