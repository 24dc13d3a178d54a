# DROPPED BUILD FLAG
# A spare flop beside stage W holds the flag. Its next state is
# !clear & (flag | w_drop), one AOI21 of the inverted flag and w_drop, ORed
# with clear. The flop is on the ungated clock, and its scan path stays.
set drop_inverted [register_inverted w_drop]
set clear_inverted [register_inverted clear]
set drop_pin [[register w_drop] findITerm QN]

# clear in its true polarity, from an inverter of the netlist where one reads
# the register, or else from a spare
set clear ""
foreach iterm [$clear_inverted getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set clear [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$clear eq ""} {
  set clear [new_net a1_clear]
  set gate [take_spare INVx1_ASAP7_75t_L [pin_location $drop_pin] "clear in its true polarity"]
  wire_pin $gate A $clear_inverted
  wire_pin $gate Y $clear
}

set flag [take_spare SDFHx1_ASAP7_75t_L [pin_location $drop_pin] "the dropped-build flag"]
set flag_inverted [[$flag findITerm QN] getNet]
set next [new_net a1_build_dropped_next]
set gate [take_spare AOI21x1_ASAP7_75t_L [centre [list $drop_pin [$flag findITerm QN]]] "the flag's next state"]
wire_pin $gate A1 $flag_inverted
wire_pin $gate A2 $drop_inverted
wire_pin $gate B $clear
wire_pin $gate Y $next
wire_pin $flag D $next

# STATUS WORD 0, BIT 0
# The flag is read in the bit that A0 holds at zero while word 0 is
# selected: the register's next state ORs in flag & (status_select == 0).
set status [register "status_word\[0\]"]
set status_pin [$status findITerm D]
set status_next [$status_pin getNet]
set select_inverted {}
foreach bit {0 1 2} {
  lappend select_inverted [register_inverted "status_select\[$bit\]"]
}
set status_place [pin_location $status_pin]

set flag_true [new_net a1_build_dropped]
set gate [take_spare INVx1_ASAP7_75t_L $status_place "the flag's true polarity"]
wire_pin $gate A $flag_inverted
wire_pin $gate Y $flag_true

set low_select [new_net a1_status_select_low_n]
set gate [take_spare NAND2x1_ASAP7_75t_L $status_place "status_select bits 0 and 1 low"]
wire_pin $gate A [lindex $select_inverted 0]
wire_pin $gate B [lindex $select_inverted 1]
wire_pin $gate Y $low_select

set high_select [new_net a1_status_flag_n]
set gate [take_spare NAND2x1_ASAP7_75t_L $status_place "status_select bit 2 low and the flag"]
wire_pin $gate A [lindex $select_inverted 2]
wire_pin $gate B $flag_true
wire_pin $gate Y $high_select

set flag_read [new_net a1_status_flag]
set gate [take_spare NOR2x1_ASAP7_75t_L $status_place "word 0 selected with the flag set"]
wire_pin $gate A $low_select
wire_pin $gate B $high_select
wire_pin $gate Y $flag_read

set merged [new_net a1_status_word_next_0]
set gate [take_spare AO22x1_ASAP7_75t_L $status_place "status bit 0"]
wire_pin $gate A1 $status_next
wire_pin $gate A2 $status_next
wire_pin $gate B1 $flag_read
wire_pin $gate B2 $flag_read
wire_pin $gate Y $merged
wire_pin $status D $merged
lappend eco_report_pins "[$status getName]/D"
