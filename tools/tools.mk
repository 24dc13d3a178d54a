# COMMANDS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS ?= 4

# SYNTHESIS
# Flops map to DFFHQN, which the layout swaps for SDFH. The other flops and the
# latches have no scan twin, and SLVT flops would only leak more. Clock gates
# come from the RTL's wrapper alone, as nothing asks synthesis for more.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
	SDF* DFFHQN*_SL

# $(call synthesize,LEVEL[,OUT,SOURCES]): the level's own folder and sources
# unless a stepping names others
define synthesize
@mkdir -p $(or $(2),build/$(1))
@echo "synthesis of $(1) in $(or $(2),build/$(1))"
@LEVEL=$(1) OUT=$(or $(2),build/$(1)) THREADS=$(THREADS) \
CELL_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS_$(1)) $(VIEW_LIBS_$(1))" \
LEFS="$(KIT_LEFS) $(MACRO_LEFS_$(1))" DONT_USE="$(SYNTH_DONT_USE)" \
BOXES="$(BOXES_$(1))" RESETS="$(RESETS_$(1))" SOURCES="$(or $(3),$(SOURCES_$(1)))" \
SDC=constraints/$(1).sdc SDC_DIR=/opt/signoff \
$(SYNTH) tools/synth.tcl > $(or $(2),build/$(1))/synth.log 2>&1 \
	|| { tail -n 20 $(or $(2),build/$(1))/synth.log; exit 1; }
endef

# SIMULATION
# The bench's clock delays are in picoseconds, which round to zero without
# a timescale, so the simulator gets the one that sign-off gives Verilator.
# $(call simulate,TOP,FILES,PLUSARGS,SEED,LOG)
define simulate
$(SIM) sim $(2) --top $(1) --seed $(4) --timescale 1ns/1ps $(3) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }
endef

# EQUIVALENCE
# $(call prove,LEVEL,DATABASE[,FOLDER,SOURCES,RESET]): the placed or routed
# netlist of LEVEL against its RTL, with scan held off; a stepping names its
# own folder and sources, and may start the proof from a reset (rst=1). The checker refuses a path through a link, so it runs in the
# real folder with its inputs one folder below.
define prove
rm -rf $(or $(3),build/$(1))/equiv
mkdir -p $(or $(3),build/$(1))/equiv/in
DATABASE=$(2) NETLIST=$(or $(3),build/$(1))/equiv/in/layout.v \
	$(PNR) -exit -no_init -no_splash -log $(or $(3),build/$(1))/equiv/netlist.log tools/netlist.tcl
python3 tools/drop_ports.py $(or $(3),build/$(1))/equiv/in/layout.v $(or $(3),build/$(1))/equiv/in/net.v scan_out
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS_$(1))) \
	--remove-port scan_out -o $(or $(3),build/$(1))/equiv/in/ref.v \
	--findings $(or $(3),build/$(1))/equiv/ref.findings $(or $(4),$(SOURCES_$(1))) \
	> $(or $(3),build/$(1))/equiv/ref.log 2>&1
cp -r $(or $(3),build/$(1))/stages $(or $(3),build/$(1))/equiv/in/stages
python3 tools/equiv_job.py $(1) $(SLOW_LIBS) $(MACRO_LIBS_$(1)) $(5) > $(or $(3),build/$(1))/equiv/job.yaml
cd $$(realpath $(or $(3),build/$(1))/equiv) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	|| { tail -n 30 equiv.log; exit 1; }
tail -n 3 $(or $(3),build/$(1))/equiv/equiv.log
endef
