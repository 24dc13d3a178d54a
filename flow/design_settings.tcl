source flow/common.tcl
load_stage 2_floorplan

# Settings that only the router in use takes come from the hook file, and the
# database keeps them for the later stages.
if {[info exists design_commands]} {
  foreach command $design_commands {
    puts "SETTINGS: $command"
    {*}$command
  }
}

save_stage 2_floorplan
