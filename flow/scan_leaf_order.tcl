set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set dbu [$block getDbUnitsPerMicron]
set work $build_dir/scan

# Scan inputs reached from a net, through the buffers and inverters that
# placement repair put on it, and the scan output port if it is reached.
proc scan_loads {net} {
  global scan_out_port
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Each chain walked from its scan input, as the database holds it
proc scan_walk {block chain} {
  global scan_in_port scan_out_port scan_max_length
  set names {}
  set loads [scan_loads [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      error "scan chain $chain forks or breaks after [llength $names] flops"
    }
    set load [lindex $loads 0]
    if {[string match "*dbBTerm*" $load]} {
      if {[$load getName] ne "$scan_out_port\[$chain\]"} {
        error "scan chain $chain ends on [$load getName]"
      }
      return $names
    }
    set inst [$load getInst]
    if {[llength $names] > $scan_max_length} {
      error "scan chain $chain does not end"
    }
    lappend names [$inst getName]
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
}

# Clock nets from the root down to a leaf, through the tree's buffers and the
# clock gates
proc clock_path {net} {
  set path [list $net]
  while {[llength [$net getBTerms]] == 0 && [llength $path] < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst getFirstInput]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
  return [lmap net $path {$net getName}]
}

# PRESENT CHAINS
set handle [open $work/chains.txt]
set reported [split [string trim [read $handle]] "\n"]
close $handle
set placed [open $work/chains_place.txt w]
set flops [open $work/leaf_flops.txt w]
set heads [open $work/heads.txt w]
set head_nets {}
set leaves [dict create]
for {set chain 0} {$chain < [llength $reported]} {incr chain} {
  set names [scan_walk $block $chain]
  set listed [split [lindex $reported $chain] " "]
  if {[lsort $names] ne [lsort $listed] || [lindex $names end] ne [lindex $listed end]} {
    error "scan chain $chain in the database is not the one that chains.txt gives"
  }
  puts $placed [join $names " "]
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set leaf [[$inst findITerm CLK] getNet]
    puts $flops [format "%s %.3f %.3f %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$leaf getName]]
    if {![dict exists $leaves [$leaf getName]]} {
      dict set leaves [$leaf getName] [clock_path $leaf]
    }
  }
  set first [$block findInst [lindex $names 0]]
  set head [[$first findITerm SI] getNet]
  if {[$head getFirstOutput] ne "NULL"} {
    lassign [[$head getFirstOutput] getAvgXY] found x y
  } else {
    lassign [$first getLocation] x y
  }
  puts $heads [format "%d %.3f %.3f" $chain [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lappend head_nets $head
}
close $placed
close $flops
close $heads
set tree [open $work/leaf_tree.txt w]
dict for {leaf path} $leaves {
  puts $tree [join $path " "]
}
close $tree

# ORDER
# The chains were stitched by location before the tree existed, so most
# neighbours hung on different leaves and each such shift path took hold
# buffers for the skew and derate between the leaves. The new order keeps
# the flops of one leaf together.
puts [exec $python flow/scan_leaf_order.py $work/leaf_flops.txt $work/chains_place.txt $work/heads.txt \
  $work/chains.txt --tree $work/leaf_tree.txt]

# STITCH
# Only the scan inputs move. Every QN keeps its net, so the last stage still
# drives its scan output port buffer.
set released {}
set handle [open $work/chains.txt]
set chain 0
foreach line [split [string trim [read $handle]] "\n"] {
  set previous [lindex $head_nets $chain]
  foreach name [split $line " "] {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      lappend released [$old getName]
    }
    set previous [[$inst findITerm QN] getNet]
  }
  incr chain
}
close $handle

# UNLOADED NETS
# A buffer that placement repair put on an old scan net may now drive
# nothing. It goes with its net, and so on back to the first driver that
# still has a load. Nets are held by name, because one can be listed twice.
set removed_cells 0
set removed_nets 0
while {[llength $released]} {
  set released [lassign $released name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst getFirstInput] getNet]
    odb::dbInst_destroy $inst
    incr removed_cells
    if {$input ne "NULL"} {
      lappend released [$input getName]
    }
  }
  odb::dbNet_destroy $net
  incr removed_nets
}

# CHECK
set chain 0
foreach line [split [string trim [read [set handle [open $work/chains.txt]]]] "\n"] {
  if {[scan_walk $block $chain] ne [split $line " "]} {
    error "scan chain $chain is not stitched in leaf order"
  }
  incr chain
}
close $handle
puts "SCAN: $chain chains stitched in clock leaf order, $removed_cells buffers and $removed_nets nets left unloaded removed"
