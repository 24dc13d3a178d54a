# Spare clusters, planned by spares.py from the placed flops. Every input is
# tied low, and the flop runs on the ungated clock with its own scan enable.
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set work $build_dir/spares
file mkdir $work

set logic_instances 0
set flops [open $work/flops.txt w]
set macros [open $work/macros.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $macros [format "%.3f %.3f %.3f %.3f" \
      [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr logic_instances
  if {[$master isSequential] && [string match SDF* [$master getName]]} {
    lassign [$inst getLocation] x y
    puts $flops [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $flops
close $macros

set anchors [open $work/anchors.txt w]
foreach {pattern count} $spare_anchors {
  set sum_x 0.0
  set sum_y 0.0
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr found
    }
  }
  if {$found == 0} {
    error "spare anchor $pattern matches no instance"
  }
  puts $anchors [format "%.3f %.3f %d" [expr {$sum_x / $found / $dbu}] [expr {$sum_y / $found / $dbu}] $count]
  puts "SPARES: $count clusters beside $found instances of $pattern"
}
close $anchors

set core [$block getCoreArea]
puts [exec $python flow/spares.py \
  --core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
         [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
  --macros $work/macros.txt --flops $work/flops.txt --anchors $work/anchors.txt \
  --instances $logic_instances --cluster-size [llength $spare_cluster] \
  --share $spare_share --reach $spare_flop_reach --output $work/clusters.txt \
  {*}[expr {[info exists spare_options] ? $spare_options : {}}]]

set clock [[$block findBTerm $spare_clock_port] getNet]
set tie [$db findMaster $tie_low_master]
set index 0
foreach line [split [string trim [read [set handle [open $work/clusters.txt]]]] "\n"] {
  lassign $line x y
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]

  set tie_cell [odb::dbInst_create $block $tie spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  [$tie_cell findITerm L] connect $tie_net
  $tie_cell setLocation {*}$location
  $tie_cell setPlacementStatus PLACED
  $tie_cell setDoNotTouch 1

  set position 0
  foreach cell $spare_cluster {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master spare_${index}_$position]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $clock }
        SE      { $iterm connect $scan_enable }
        SI      { }
        default { $iterm connect $tie_net }
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    incr position
  }
  incr index
}
close $handle
puts "SPARES: [expr {$index * [llength $spare_cluster]}] spare cells in $index clusters"
