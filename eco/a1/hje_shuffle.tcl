# TRANSMIT ARBITER
# Under A1 a full batch needs two credits of its destination, and the
# end-of-stream batch still needs one. A0 has one no-credit term a
# destination (credits == 0, an AND of the count's inverted bits), read by
# the full-batch request, which ORs it with the inverted batch_ready, and by
# the end-of-stream request, through an inverter or in a gate that it shares
# with another destination. The full-batch cells move to a new term, fewer
# than two credits (an AND of the inverted bits 1 and 2), built in a spare
# AO22 whose second pair stays tied low. The end-of-stream request keeps the
# old term.
for {set destination 0} {$destination < 8} {incr destination} {
  set count_bits {}
  set count_pins {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set name "u_arbiter.credits\[[expr {3 * $destination + $bit}]\]"
    lappend count_bits [register_inverted $name]
    lappend count_pins [[register $name] findITerm QN]
  }
  set waiting [register_inverted "u_arbiter.batch_ready\[$destination\]"]

  # No-credit term: the one cell that reads exactly the three inverted bits
  set term ""
  foreach iterm [[lindex $count_bits 0] getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [[$input getNet] getName]
      }
    }
    if {[lsort $inputs] eq [lsort [lmap net $count_bits {$net getName}]]} {
      set term [[$inst findITerm Y] getNet]
    }
  }
  if {$term eq ""} {
    error "destination $destination has no no-credit term"
  }

  # Its readers that also read the inverted batch_ready are the full-batch
  # request, and the others belong to the end-of-stream request, which the
  # equivalence proof of the A1 netlist holds to the A1 RTL.
  set full_pins {}
  set other_pins {}
  foreach iterm [$term getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set reads_waiting 0
    foreach input [[$iterm getInst] getITerms] {
      if {[$input getNet] eq $waiting} {
        set reads_waiting 1
      }
    }
    if {$reads_waiting} {
      lappend full_pins $iterm
    } else {
      lappend other_pins $iterm
    }
  }
  if {[llength $full_pins] == 0 || [llength $other_pins] == 0} {
    error "destination $destination: the no-credit term's readers are not as expected"
  }

  set short [new_net "a1_credits_below_two\[$destination\]"]
  set gate [take_spare AO22x1_ASAP7_75t_L [centre [concat $full_pins [lrange $count_pins 1 2]]] \
    "destination $destination"]
  wire_pin $gate A1 [lindex $count_bits 1]
  wire_pin $gate A2 [lindex $count_bits 2]
  wire_pin $gate Y $short
  foreach iterm $full_pins {
    $iterm disconnect
    $iterm connect $short
    lappend eco_report_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
