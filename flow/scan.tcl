# Chains by location over every scan flop, spares included. scan_chains.py
# gives the order, and each flop's QN feeds the next SI, because SDFH has no
# Q. Every other stage of a chain therefore shifts inverted data.
set work $build_dir/scan
file mkdir $work

set flops [open $work/flops.txt w]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $flops [format "%s %.3f %.3f %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [[[$inst findITerm CLK] getNet] getName]]
  }
}
close $flops

if {![info exists scan_last_stages]} {
  set scan_last_stages {}
}
puts [exec $python flow/scan_chains.py $work/flops.txt $scan_chains $scan_max_length \
  $work/chains.txt --not-last {*}$sync_first_stages --last {*}$scan_last_stages \
  --free-clock [[[$block findBTerm $spare_clock_port] getNet] getName]]

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan port $name is missing"
  }
  return $bterm
}

set chain 0
foreach line [split [string trim [read [set handle [open $work/chains.txt]]]] "\n"] {
  set previous [[scan_port $block "$scan_in_port\[$chain\]"] getNet]
  foreach name [split $line " "] {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan_out]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL drives each scan output low through a port buffer, whose input
  # moves from the tie to the chain's last stage.
  set port_net [[scan_port $block "$scan_out_port\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "$scan_out_port\[$chain\] has no port buffer"
  }
  set driver_input [[$driver getInst] getFirstInput]
  set tie_net [$driver_input getNet]
  $driver_input connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  incr chain
}
close $handle
puts "SCAN: $chain chains stitched"
