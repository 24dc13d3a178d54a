# NETLIST SIMULATION
# $(call simulate_netlist,TOP,FILES,LOG): four states from X, with the timing
# of the kit's cell models off
define simulate_netlist
$(SIM) sim $(2) --top $(1) --seed 1 -nospecify > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
endef
