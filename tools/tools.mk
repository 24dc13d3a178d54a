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

# $(call synthesize,LEVEL)
define synthesize
@mkdir -p build/$(1)
@echo "synthesis of $(1)"
@LEVEL=$(1) OUT=build/$(1) THREADS=$(THREADS) \
CELL_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS_$(1)) $(VIEW_LIBS_$(1))" \
LEFS="$(KIT_LEFS) $(MACRO_LEFS_$(1))" DONT_USE="$(SYNTH_DONT_USE)" \
BOXES="$(BOXES_$(1))" RESETS="$(RESETS_$(1))" SOURCES="$(SOURCES_$(1))" \
SDC=constraints/$(1).sdc SDC_DIR=/opt/signoff \
$(SYNTH) tools/synth.tcl > build/$(1)/synth.log 2>&1 \
	|| { tail -n 20 build/$(1)/synth.log; exit 1; }
endef

# SIMULATION
# The bench's clock delays are in picoseconds, which round to zero without
# a timescale, so the simulator gets the one that sign-off gives Verilator.
# $(call simulate,TOP,FILES,PLUSARGS,SEED,LOG)
define simulate
$(SIM) sim $(2) --top $(1) --seed $(4) --timescale 1ns/1ps $(3) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }
endef

# EQUIVALENCE
# $(call prove,LEVEL,DATABASE): the placed or routed netlist of LEVEL against its
# RTL, with scan held off. The checker refuses a path through a link, so it
# runs in the real folder with its inputs one folder below.
define prove
rm -rf build/$(1)/equiv
mkdir -p build/$(1)/equiv/in
DATABASE=$(2) NETLIST=build/$(1)/equiv/in/layout.v \
	$(PNR) -exit -no_init -no_splash -log build/$(1)/equiv/netlist.log tools/netlist.tcl
python3 tools/drop_ports.py build/$(1)/equiv/in/layout.v build/$(1)/equiv/in/net.v scan_out
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS_$(1))) \
	--remove-port scan_out -o build/$(1)/equiv/in/ref.v \
	--findings build/$(1)/equiv/ref.findings $(SOURCES_$(1)) \
	> build/$(1)/equiv/ref.log 2>&1
cp -r build/$(1)/stages build/$(1)/equiv/in/stages
python3 tools/equiv_job.py $(1) $(SLOW_LIBS) $(MACRO_LIBS_$(1)) > build/$(1)/equiv/job.yaml
cd $$(realpath build/$(1)/equiv) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	|| { tail -n 30 equiv.log; exit 1; }
tail -n 3 build/$(1)/equiv/equiv.log
endef
