# SCAN LOCKUP LATCHES
# In shift mode the tester pulses every clock at the same edge. Where a chain
# passes from a flop of one clock to a flop of another, the two trees' insertion
# delays differ by far more than a flop's clock-to-output, so the stage cannot
# hold. A latch that is open while the launching clock is low (DLLx1) takes the
# launched bit half a period later, and the capturing flop reads the bit that
# the latch held through the edge. The latch hangs on the launching flop's leaf
# net, beside that flop; the detailed placement that follows legalizes it.
# Sourced after the tree and the final scan order, before timing repair.
set lockup_master_name [expr {[info exists scan_lockup_cell] ? $scan_lockup_cell : "DLLx1_ASAP7_75t_L"}]
set lockup_master [[ord::get_db] findMaster $lockup_master_name]
if {$lockup_master eq "NULL"} {
  error "no master $lockup_master_name for the scan lockup latches"
}

# The port net at the root of a clock pin's tree, through the tree's buffers,
# inverters and the clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst getFirstInput]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set lockups 0
set stages 0
set lockup_report [open $build_dir/scan/lockup_latches.txt w]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set launch [$driver getInst]
  if {![string match SDF* [[$launch getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  incr stages
  set launch_clock [$launch findITerm CLK]
  set launch_root [scan_clock_root $launch_clock]
  set capture_root [scan_clock_root [$inst findITerm CLK]]
  if {$launch_root eq "" || $capture_root eq ""} {
    error "scan stage [$launch getName] -> [$inst getName] has a flop whose clock root was not found"
  }
  if {$launch_root eq $capture_root} {
    continue
  }
  set name "scan_lockup_$lockups"
  set latch [odb::dbInst_create $block $lockup_master $name]
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set latched [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm CLK] connect [$launch_clock getNet]
  [$latch findITerm D] connect $net
  [$latch findITerm Q] connect $latched
  $scan_input disconnect
  $scan_input connect $latched
  puts $lockup_report "$name [$launch getName] ($launch_root) -> [$inst getName] ($capture_root)"
  incr lockups
}
close $lockup_report
if {$stages == 0} {
  error "no scan stage was found for the lockup latches"
}
puts "SCAN: $lockups lockup latches on $stages scan stages"
