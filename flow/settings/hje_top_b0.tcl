source flow/settings/hje_top.tcl
set level hje_top

# FLOORPLAN
set partition_views build/b0/%s/views

# PINS
set pin_reference_def build/hje_top/2_floorplan.def

# ECO
# Flat timing reads hold from res_out_ready 18 ps worse than the top's own
# timing and setup to fab_tx_data 1 ps worse, since its port budgets count
# from a mean arrival among the partitions' own registers (run record
# port_fault_layouts). B0's inputs on clk keep 20 ps over the hold margin,
# and its fabric outputs are repaired to 400 ps.
set eco_port_hold {
  clk {host_in_* res_out_ready fab_rx_* fab_tx_ready} 20
  reg_clk {reg_req reg_write reg_addr* reg_wdata*} 5
}
set eco_port_setup {clk {fab_tx_* fab_rx_ready} 400}

# SPARES
# The top's instances grow about 2.6 times from placement to the routed
# netlist, most of it in hold buffers, and B0's top grows most. The share is
# taken against the placed instances, so that the spares stay over 2% of
# the final ones (25 clusters left 1.92% of 19,483, 32 leave 2.46%).
set spare_share 0.055
