source flow/platform.tcl

set top $::env(CLOCKS_TOP)
set corner $::env(CLOCKS_CORNER)
set macros $::env(CLOCKS_MACROS)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macros {
  read_lef $platform_dir/lef/$master.lef
}
foreach file [corner_libs $corner] {
  read_liberty $file
}
# The memories have one Liberty view, which serves every corner.
foreach master $macros {
  read_liberty $lib_dir/$master.lib
}

# NETLISTS AND PARASITICS
foreach netlist $::env(CLOCKS_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $top

foreach {path spef} $::env(CLOCKS_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(CLOCKS_SDC)
set_propagated_clock [all_clocks]

# MEMORY CLOCK PINS
# A memory's clock pins are its Liberty clock pins. Each one gets its late
# rising arrival, or a line saying that no clock reaches it.
set memory_cells {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master ni $macros} {
    continue
  }
  lappend memory_cells [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set port [get_lib_pins */$master/[get_property $pin lib_pin_name]]
    if {![get_property $port is_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 || $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "MEMCLK NOARRIVAL $corner [get_full_name $pin] $master"
      continue
    }
    foreach clock $clocks {
      puts [format "MEMCLK PIN %s %s %s %s %.2f" $corner [get_full_name $pin] $master \
        [get_full_name $clock] $arrival]
    }
  }
}
puts "MEMCLK MEMORIES $corner [llength $memory_cells]"

# REGISTERS
# Clock pins of the flops alone, grouped by clock, and in a hierarchy also
# by the partition instance that holds them (- for the top's own).
set arrivals [dict create]
set groups [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    continue
  }
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set group [expr {[string first / $name] < [string last / $name] ? [lindex [split $name /] 0] : "-"}]
  foreach clock $clocks {
    dict lappend arrivals [get_full_name $clock] $arrival
    dict lappend groups "[get_full_name $clock] $group" $arrival
  }
}
proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%d %.2f %.2f %.2f" [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
dict for {clock values} $arrivals {
  puts "MEMCLK FLOPS $corner $clock [spread $values]"
}
if {[dict size $groups] > [dict size $arrivals]} {
  dict for {key values} $groups {
    puts "MEMCLK GROUP $corner $key [spread $values]"
  }
}
puts "MEMCLK UNCLOCKED $corner $unclocked"
puts "MEMCLK DONE $corner"
