# PROJECT CHECKS
# What the sign-off command does not measure. Each check has a bad case in
# tests/cases/checks that must make it fail.
CHECK_OUT := build/checks
CHECK_CASES := tests/cases/checks
EXPECT_FAILURE := scripts/checks/expect_failure.sh
# The levels are read from CHECK_BUILD/LEVEL, so that a stepping laid out in
# a folder of its own runs the same rules.
CHECK_BUILD ?= build
CHECK_LEFS = $(KIT_LEFS) $(foreach level,$(LEVELS),$(MACRO_LEFS_$(level))) \
	$(wildcard $(foreach partition,$(PARTITIONS),$(CHECK_BUILD)/$(partition)/views/$(partition).lef))

# $(call latest-def,LEVEL,STAGES): the latest DEF of those stages, or the
# first stage's when none is there, so that the check names what is missing.
latest-def = $(firstword $(wildcard $(foreach stage,$(2),$(CHECK_BUILD)/$(1)/$(stage).def)) \
	$(CHECK_BUILD)/$(1)/$(lastword $(2)).def)
latest-netlist = $(firstword $(wildcard $(foreach stage,final 3_place 3_1_place_global synth,$(CHECK_BUILD)/$(1)/$(stage).v)) \
	$(CHECK_BUILD)/$(1)/synth.v)

include tools/checks.mk

PROJECT_CHECKS := check-spares check-floorplan check-slvt-latest check-four-state check-scan-shift check-flat-timing \
	check-flat-timing-a1 check-latency check-grid-drop check-spare-report check-layer-xor check-a1-frozen-except \
	check-memory-clocks check-build-rate
# A1's flat timing is the same check on the A1 partitions, so its bad case is
# A0's.
PROJECT_CASES := $(filter-out check-flat-timing-a1-case,$(PROJECT_CHECKS:%=%-case))

.PHONY: project-checks project-cases $(PROJECT_CHECKS) $(PROJECT_CASES)
SIGNOFF_CHECKS += project-checks

project-checks:
	@scripts/steps.sh $(foreach check,$(PROJECT_CHECKS) project-cases,"$(MAKE) --no-print-directory $(check)")

project-cases:
	@scripts/steps.sh $(foreach check,$(PROJECT_CASES),"$(MAKE) --no-print-directory $(check)")

# SPARES
# The report is kept in build/checks/spares.txt for the hand-off.
check-spares:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; python3 scripts/checks/spares.py --lef $(CHECK_LEFS) -- \
		$(foreach level,$(LEVELS),$(call latest-def,$(level),final 3_place)) | tee $(CHECK_OUT)/spares.txt

check-spares-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/spares_case.log "spare flop spare_1_6 is gated" \
		python3 scripts/checks/spares.py --lef $(KIT_LEFS) -- $(CHECK_CASES)/spares_bad.def

# SPARE REPORT
# Both steppings of every level, with the spares that A1 used and those left
# around the transmit arbiter, stage W and the dispatch crossbar. The top's
# own layout is the same in both steppings, so its A1 report reads its A0
# DEF. The report is kept in build/checks/spare_report.txt for the hand-off.
A1_BUILD := build/a1
SPARE_A1_DEFS := $(PARTITIONS:%=$(A1_BUILD)/%/final.def) build/hje_top/final.def
SPARE_NEAR := --near 'hje_shuffle=u_arbiter.*' --near 'hje_slice=w_*' --near 'hje_top=u_dispatch.*' \
	--radius 25 50

check-spare-report:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; python3 scripts/checks/spares.py --lef $(CHECK_LEFS) --report $(SPARE_NEAR) \
		--a1 $(SPARE_A1_DEFS) -- $(LEVELS:%=build/%/final.def) | tee $(CHECK_OUT)/spare_report.txt

# The good copy moves an inverter's input off the tie net and lets its output
# drive a flop. The bad copy also moves the spare flop's scan enable, which
# leaves no tied pin and no load behind and must still be caught. A third
# copy lets the spare flop's output, which a restitched chain may move from
# one scan input to another, drive a flop's data input as well, and the
# report must list that flop as used.
SPARE_REPORT_CASE = python3 scripts/checks/spares.py --lef $(KIT_LEFS) --report --near 'spare_case=u_arbiter.*' \
	--a1 $(CHECK_CASES)/spare_report/$(1).def -- $(CHECK_CASES)/spare_report/a0.def

check-spare-report-case:
	@mkdir -p $(CHECK_OUT)
	@$(call SPARE_REPORT_CASE,a1) > $(CHECK_OUT)/spare_report_good.log 2>&1 \
		|| { cat $(CHECK_OUT)/spare_report_good.log; echo "the spare report failed its good case"; exit 1; }
	@grep -q "^    spare_0_0 .* A on ready; Y drives 1 loads" $(CHECK_OUT)/spare_report_good.log \
		|| { cat $(CHECK_OUT)/spare_report_good.log; echo "the spare report did not list spare_0_0 as used"; exit 1; }
	@$(EXPECT_FAILURE) $(CHECK_OUT)/spare_report_case.log "spare spare_0_14 is rewired but not listed as used" \
		$(call SPARE_REPORT_CASE,a1_bad)
	@$(call SPARE_REPORT_CASE,a1_qn) > $(CHECK_OUT)/spare_report_qn_case.log 2>&1 \
		|| { cat $(CHECK_OUT)/spare_report_qn_case.log; echo "the spare report failed on a used spare flop"; exit 1; }
	@grep -q "^    spare_0_14 .* QN drives 1 loads (u_arbiter.grant_q/D)" $(CHECK_OUT)/spare_report_qn_case.log \
		|| { cat $(CHECK_OUT)/spare_report_qn_case.log; echo "the spare report did not list spare_0_14 as used"; exit 1; }
	@$(EXPECT_FAILURE) $(CHECK_OUT)/spare_report_missing_case.log "could not run: no DEF .*/none.def" \
		$(call SPARE_REPORT_CASE,none)

# UTILIZATION AND CHANNELS
check-floorplan:
	python3 scripts/checks/floorplan.py --lef $(CHECK_LEFS) \
		--start $(PARTITIONS:%=$(CHECK_BUILD)/%/2_floorplan.def) \
		--current $(foreach partition,$(PARTITIONS),$(call latest-def,$(partition),final 3_place)) \
		--top $(call latest-def,hje_top,final 3_place 2_floorplan)

check-floorplan-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/floorplan_case.log "channel u_east / u_west is 20.00 um wide" \
		python3 scripts/checks/floorplan.py --lef $(KIT_LEFS) \
		--start $(CHECK_CASES)/floorplan/part_a.def --top $(CHECK_CASES)/floorplan/top.def

# SLVT SHARE
# check-slvt holds the final netlists to the limit. This one takes each
# level's latest netlist, so that the share is seen before routing.
check-slvt-latest:
	python3 scripts/cells.py --slvt-limit 32 $(foreach level,$(LEVELS),$(call latest-netlist,$(level)))

check-slvt-latest-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/slvt_case.log "SLVT share 50.0% is over 32%" \
		python3 scripts/cells.py --slvt-limit 32 $(CHECK_CASES)/slvt_bad.v

# FOUR-STATE RESET
# The RTL and each level's latest netlist start from X, get both resets for
# their minimum length and must leave no control output unknown.
CELL_MODELS := $(CHECK_OUT)/cells/cells_L.v $(CHECK_OUT)/cells/cells_SL.v
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS := $(wildcard model/macros/*.sv)
FOUR_STATE_BENCH := scripts/checks/four_state/four_state_tb.sv

# The kit models its RVT cells only, and the other flavors share their logic.
# Every flop and latch output gets 10 ps of delay. Without it, a flop whose
# clock passes a deeper tree in zero-delay simulation takes its neighbour's
# new value in the same step, and a scan chain loses a stage.
$(CHECK_OUT)/cells/cells_%.v: $(KIT_CELL_MODELS) scripts/checks/checks.mk
	@mkdir -p $(@D)
	@test -n "$(filter %_SEQ_RVT_TT_220101.v,$^)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' \
		$(filter %.v,$^) > $@
	@test "$$(grep -c 'buf #0.01 (QN\?,' $@)" -gt 20 || { echo "no flop outputs delayed in $@"; exit 1; }

.PHONY: check-four-state-rtl check-four-state-netlist
check-four-state:
	@scripts/steps.sh "$(MAKE) --no-print-directory check-four-state-rtl" \
		"$(MAKE) --no-print-directory check-four-state-netlist"

check-four-state-rtl:
	@mkdir -p $(CHECK_OUT)/four_state
	$(call simulate,four_state_tb,$(MACRO_MODELS) $(SOURCES_hje_top) tb/cells/ICGx1_ASAP7_75t_L.sv \
		$(FOUR_STATE_BENCH),,1,$(CHECK_OUT)/four_state/rtl.log)
	@grep -h "^UNKNOWN\|control outputs watched\|^FOUR-STATE" $(CHECK_OUT)/four_state/rtl.log
	@grep -q "^FOUR-STATE PASS" $(CHECK_OUT)/four_state/rtl.log

FOUR_STATE_NETLISTS = $(foreach level,$(LEVELS),$(call latest-netlist,$(level)))

check-four-state-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECK_OUT)/four_state
	@for netlist in $(FOUR_STATE_NETLISTS); do \
		test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; echo "netlist $$netlist"; done
	$(call simulate_netlist,four_state_tb,$(CELL_MODELS) $(MACRO_MODELS) $(FOUR_STATE_NETLISTS) \
		$(FOUR_STATE_BENCH),$(CHECK_OUT)/four_state/netlist.log)
	@grep -h "^UNKNOWN\|control outputs watched\|^FOUR-STATE" $(CHECK_OUT)/four_state/netlist.log
	@grep -q "^FOUR-STATE PASS" $(CHECK_OUT)/four_state/netlist.log

check-four-state-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/four_state_case.log "UNKNOWN reg_ack" \
		$(MAKE) --no-print-directory check-four-state-rtl SOURCES_hje_top=$(CHECK_CASES)/four_state_bad.sv \
		CHECK_OUT=$(CHECK_OUT)/four_state_case

# SCAN SHIFT
# A pattern goes through every chain of a stitched netlist in shift mode, and
# each bit must reach scan_out after exactly the length that the flow's chain
# report gives. The top carries the partitions' chains on scan bits 6 to 35.
stitched-netlist = $(firstword $(wildcard $(foreach stage,final 3_place 3_1_place_global,$(CHECK_BUILD)/$(1)/$(stage).v)) \
	$(CHECK_BUILD)/$(1)/final.v)
SCAN_CHAINS_hje_slice := $(CHECK_BUILD)/hje_slice/scan/chains.txt:0
SCAN_CHAINS_hje_shuffle := $(CHECK_BUILD)/hje_shuffle/scan/chains.txt:0
SCAN_CHAINS_hje_top := $(CHECK_BUILD)/hje_top/scan/chains.txt:0 $(CHECK_BUILD)/hje_shuffle/scan/chains.txt:6 \
	$(foreach first,12 18 24 30,$(CHECK_BUILD)/hje_slice/scan/chains.txt:$(first))
SCAN_NETLISTS_hje_slice = $(call stitched-netlist,hje_slice)
SCAN_NETLISTS_hje_shuffle = $(call stitched-netlist,hje_shuffle)
SCAN_NETLISTS_hje_top = $(foreach level,hje_top $(PARTITIONS),$(call stitched-netlist,$(level)))

# $(call scan_shift,MODULE,NETLISTS,CHAIN REPORTS,OUTPUT FOLDER): the module's
# netlist comes first
define scan_shift
@mkdir -p $(4)
@for file in $(2) $(foreach spec,$(3),$(firstword $(subst :, ,$(spec)))); do \
	test -f $$file || { echo "$(1): no stitched netlist or chain report $$file"; exit 1; }; done
python3 scripts/checks/scan_shift/harness.py --netlist $(firstword $(2)) --module $(1) \
	--chains $(3) --output $(4)/$(1)_tb.sv
$(call simulate_netlist,scan_shift_tb,$(CELL_MODELS) $(MACRO_MODELS) $(2) $(4)/$(1)_tb.sv,$(4)/$(1).log)
@grep -h "^chain\|^SCAN-SHIFT" $(4)/$(1).log
@grep -q "^SCAN-SHIFT PASS" $(4)/$(1).log
endef

.PHONY: $(LEVELS:%=check-scan-shift-%)
check-scan-shift:
	@scripts/steps.sh $(foreach level,$(LEVELS),"$(MAKE) --no-print-directory check-scan-shift-$(level)")

$(LEVELS:%=check-scan-shift-%): check-scan-shift-%: $(CELL_MODELS)
	$(call scan_shift,$*,$(SCAN_NETLISTS_$*),$(SCAN_CHAINS_$*),$(CHECK_OUT)/scan_shift)

.PHONY: check-scan-shift-broken
check-scan-shift-broken: $(CELL_MODELS)
	$(call scan_shift,scan_bad,$(CHECK_CASES)/scan_shift_bad/broken.v, \
		$(CHECK_CASES)/scan_shift_bad/chains.txt:0,$(CHECK_OUT)/scan_shift_case)

check-scan-shift-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/scan_shift_case.log "chain 1: length 3, FAIL" \
		$(MAKE) --no-print-directory check-scan-shift-broken

# FLAT TIMING
# Every level's final netlist, with each partition instance's parasitics read
# under its path, at the slow and fast corners in both modes, one corner and
# mode a session.
FLAT_INSTANCES := u_shuffle:hje_shuffle u_slice0:hje_slice u_slice1:hje_slice u_slice2:hje_slice \
	u_slice3:hje_slice
# $(call flat-spefs,TOP FOLDER,PARTITION FOLDER)
flat-spefs = - $(1)/hje_top/final.spef $(foreach pair,$(FLAT_INSTANCES), \
	$(word 1,$(subst :, ,$(pair))) $(2)/$(word 2,$(subst :, ,$(pair)))/final.spef)
FLAT_SPEFS := $(call flat-spefs,build,build)
FLAT_MACROS := $(sort $(foreach level,$(LEVELS),$(MACROS_$(level))))

# $(call flat_timing,TOP,NETLISTS,PATHS AND SPEFS,SDC,MACROS,OUTPUT FOLDER)
define flat_timing
@rm -rf $(strip $(6))
@mkdir -p $(strip $(6))
@for file in $(strip $(2)); do test -f $$file || { echo "flat timing: no final netlist $$file"; exit 1; }; done
@for file in $(filter %.spef,$(strip $(3))); do test -f $$file || { echo "flat timing: no parasitics $$file"; exit 1; }; done
@for corner in slow fast; do for mode in func shift; do \
	echo "flat timing of $(strip $(1)): $$corner $$mode"; \
	FLAT_TOP=$(strip $(1)) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(strip $(6)) THREADS=$(THREADS) \
	FLAT_MACROS="$(strip $(5))" FLAT_NETLISTS="$(strip $(2))" FLAT_SPEFS="$(strip $(3))" FLAT_SDC=$(strip $(4)) \
	$(PNR) -exit scripts/checks/flat_timing.tcl > $(strip $(6))/$${corner}_$${mode}.log 2>&1 \
		|| tail -n 20 $(strip $(6))/$${corner}_$${mode}.log; \
	done; done
python3 scripts/checks/flat_timing.py --folder $(strip $(6))
endef

.PHONY: check-flat-timing-tiny check-flat-timing-a1
check-flat-timing:
	$(call flat_timing,hje_top,$(LEVELS:%=build/%/final.v),$(FLAT_SPEFS),constraints/hje_top.sdc, \
		$(FLAT_MACROS),$(CHECK_OUT)/flat_timing)

# A stepping's top and partitions may lie in different folders, each laid
# out as build/LEVEL. A1 is the A0 top with the A1 partitions.
FLAT_TOP_BUILD ?= build
FLAT_PARTITION_BUILD ?= build
FLAT_OUT ?= $(CHECK_OUT)/flat_timing_$(subst /,_,$(FLAT_PARTITION_BUILD))

.PHONY: check-flat-timing-in
check-flat-timing-in:
	$(call flat_timing,hje_top,$(PARTITIONS:%=$(FLAT_PARTITION_BUILD)/%/final.v) $(FLAT_TOP_BUILD)/hje_top/final.v, \
		$(call flat-spefs,$(FLAT_TOP_BUILD),$(FLAT_PARTITION_BUILD)),constraints/hje_top.sdc,$(FLAT_MACROS),$(FLAT_OUT))

check-flat-timing-a1:
	@$(MAKE) --no-print-directory check-flat-timing-in FLAT_TOP_BUILD=build FLAT_PARTITION_BUILD=$(A1_BUILD) \
		FLAT_OUT=$(CHECK_OUT)/flat_timing_a1

check-flat-timing-tiny:
	$(call flat_timing,tiny_top,$(addprefix $(CHECK_CASES)/flat_timing_bad/,tiny_top.v tiny_part.v), \
		u_part $(CHECK_CASES)/flat_timing_bad/tiny_part.spef,$(CHECK_CASES)/flat_timing_bad/tiny.sdc,, \
		$(CHECK_OUT)/flat_timing_case)

check-flat-timing-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/flat_timing_case.log "FAIL slow func: setup WNS" \
		$(MAKE) --no-print-directory check-flat-timing-tiny

# PROBE TO RESULT
# The testbench prints the latency of one tracked probe. Its logs come from
# sign-off runs, wherever their output folder lies, and from make sim.
LATENCY_LOGS = $(wildcard build/*/*/bench/run.*.log build/sim/run*.log)

check-latency:
	python3 scripts/checks/latency.py --limit 16 $(LATENCY_LOGS)

check-latency-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/latency_case.log "takes 19 cycles, over 16" \
		python3 scripts/checks/latency.py --limit 16 $(CHECK_CASES)/latency_bad.log

# TOP GRID DROP
# The top's grid from the bumps to every partition's M5 pins and to its own
# cells, as drawn, with each partition's current where its own sign-off run
# draws it from its pins and the top's cells at the top run's power. The
# power analysis runs at the typical 0.7 V; the limits are shares of 0.63 V.
GRID_DROP_KIT := --tech-lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef --rc $(PLATFORM_DIR)/setRC.tcl
GRID_DROP_LIMITS := --volts 0.7 --share-of 0.63 --top-limit 2 --total-limit 3
SIGNOFF_RUNS := build/signoff
# A stepping's sign-off runs are named LEVEL_STEPPING (hje_top_b0).
SIGNOFF_RUN_SUFFIX ?=
GRID_TOP_RUN ?= hje_top$(SIGNOFF_RUN_SUFFIX)

check-grid-drop:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; python3 scripts/checks/grid_drop.py --def $(CHECK_BUILD)/hje_top/final.def $(GRID_DROP_KIT) \
		--lef $(KIT_LEFS) --power $(SIGNOFF_RUNS)/$(GRID_TOP_RUN)/power/instances.tsv \
		$(foreach partition,$(PARTITIONS),--partition $(partition) $(CHECK_BUILD)/$(partition)/views/$(partition).lef \
			$(SIGNOFF_RUNS)/$(partition)$(SIGNOFF_RUN_SUFFIX)) \
		$(GRID_DROP_LIMITS) --report $(CHECK_OUT)/grid_drop.json | tee $(CHECK_OUT)/grid_drop.txt

# The case's partition draws 0.1 mA on each net through one stacked via; the
# same grid passes with the via and fails without it.
GRID_DROP_CASE = python3 scripts/checks/grid_drop.py --def $(CHECK_CASES)/grid_drop/$(1).def $(GRID_DROP_KIT) \
	--lef $(CHECK_CASES)/grid_drop/part.lef --power $(CHECK_CASES)/grid_drop/power.tsv \
	--partition part $(CHECK_CASES)/grid_drop/part.lef $(CHECK_CASES)/grid_drop/part_run $(GRID_DROP_LIMITS)

check-grid-drop-case:
	@mkdir -p $(CHECK_OUT)
	@$(call GRID_DROP_CASE,top) > $(CHECK_OUT)/grid_drop_good.log 2>&1 \
		|| { cat $(CHECK_OUT)/grid_drop_good.log; echo "the grid drop check failed its good case"; exit 1; }
	@$(EXPECT_FAILURE) $(CHECK_OUT)/grid_drop_case.log "VDD: u_part draws 0.100 mA through grid that reaches no bump" \
		$(call GRID_DROP_CASE,top_no_stack)

# LAYER COMPARISON
# A0 against A1 of every level, flattened layer by layer. Only V1 and the
# vias above it, M2 and the metals above it may differ. The GDS merge reads
# the top's placement blockages from its DEF onto 31/0, a number that the
# kit's layer map does not name.
XOR_PYTHON := $(or $(PYTHON_EXE),python3)
XOR_THREADS ?= 4
LAYER_XOR_KIT := $(XOR_PYTHON) scripts/checks/layer_xor.py --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --threads $(XOR_THREADS)
LAYER_XOR := $(LAYER_XOR_KIT) --name 31/0=PLACEMENT_BLK

check-layer-xor:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; $(LAYER_XOR) $(foreach level,$(LEVELS),--level $(level) build/$(level)/final.gds \
		$(A1_BUILD)/$(level)/final.gds) | tee $(CHECK_OUT)/layer_xor.txt

# A small layout of kit cells, made at run time, and copies of it: one
# unchanged, one with an M2 wire moved, which may differ, and one each with
# an M1 and a gate shape of one placed cell moved, which must fail. A copy
# under another top name fails, and so does a layout with a shape on 31/0
# when the layer map is not told its name.
LAYER_XOR_CASE := $(CHECK_OUT)/layer_xor_case
LAYER_XOR_SOURCE := $(LAYER_XOR_CASE)/source.gds
LAYER_XOR_MAKE = $(XOR_PYTHON) $(CHECK_CASES)/layer_xor_alter.py \
	--cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(1) > $(LAYER_XOR_CASE)/$(2).txt
LAYER_XOR_ALTER = $(XOR_PYTHON) $(CHECK_CASES)/layer_xor_alter.py --input $(LAYER_XOR_SOURCE) \
	--output $(LAYER_XOR_CASE)/$(1).gds $(if $(2),--layer $(2)) > $(LAYER_XOR_CASE)/$(1).txt

check-layer-xor-case:
	@mkdir -p $(LAYER_XOR_CASE)
	@$(call LAYER_XOR_MAKE,--output $(LAYER_XOR_SOURCE),source)
	@$(call LAYER_XOR_MAKE,--top other_case --output $(LAYER_XOR_CASE)/other.gds,other)
	@$(call LAYER_XOR_MAKE,--blockage --output $(LAYER_XOR_CASE)/blockage.gds,blockage)
	@$(call LAYER_XOR_ALTER,same,)
	@$(call LAYER_XOR_ALTER,m2,20/0)
	@$(call LAYER_XOR_ALTER,m1,19/0)
	@$(call LAYER_XOR_ALTER,gate,7/0)
	@for copy in same m2; do \
		$(LAYER_XOR) --level layer_case $(LAYER_XOR_SOURCE) $(LAYER_XOR_CASE)/$$copy.gds \
			> $(LAYER_XOR_CASE)/$$copy.log 2>&1 \
			|| { cat $(LAYER_XOR_CASE)/$$copy.log; echo "the layer XOR failed its good case $$copy"; exit 1; }; \
		grep "^FAIL\|PASS in" $(LAYER_XOR_CASE)/$$copy.log; done
	@grep -q "^ 20/0 .* [1-9][0-9]* .* may change" $(LAYER_XOR_CASE)/m2.log \
		|| { cat $(LAYER_XOR_CASE)/m2.log; echo "the layer XOR did not report the moved M2 shape"; exit 1; }
	@$(EXPECT_FAILURE) $(CHECK_OUT)/layer_xor_m1_case.log "differ on M1 drawing 19/0, below V1" \
		$(LAYER_XOR) --level layer_case $(LAYER_XOR_SOURCE) $(LAYER_XOR_CASE)/m1.gds
	@$(EXPECT_FAILURE) $(CHECK_OUT)/layer_xor_gate_case.log "differ on Gate drawing 7/0, below V1" \
		$(LAYER_XOR) --level layer_case $(LAYER_XOR_SOURCE) $(LAYER_XOR_CASE)/gate.gds
	@$(EXPECT_FAILURE) $(CHECK_OUT)/layer_xor_missing_case.log "no GDS $(LAYER_XOR_CASE)/none.gds" \
		$(LAYER_XOR) --level layer_case $(LAYER_XOR_SOURCE) $(LAYER_XOR_CASE)/none.gds
	@$(EXPECT_FAILURE) $(CHECK_OUT)/layer_xor_top_case.log "top cell layer_case not found in $(LAYER_XOR_CASE)/other.gds" \
		$(LAYER_XOR) --level layer_case $(LAYER_XOR_SOURCE) $(LAYER_XOR_CASE)/other.gds
	@$(EXPECT_FAILURE) $(CHECK_OUT)/layer_xor_name_case.log "no name in the layer map for 31/0" \
		$(LAYER_XOR_KIT) --level layer_case $(LAYER_XOR_CASE)/blockage.gds $(LAYER_XOR_CASE)/blockage.gds

# A1 FROZEN EXCEPTIONS
# The A1 configurations hold M1 on every net but the rewired ones. Their
# except lists must name exactly the nets whose pins A1 changed and whose
# M1 or V1 shapes differ from A0, as derived from the two layouts.
FROZEN_EXCEPT := python3 scripts/checks/frozen_except.py --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
FROZEN_EXCEPT_CASE := $(FROZEN_EXCEPT) --start $(CHECK_CASES)/frozen_except/start.def \
	--config $(CHECK_CASES)/frozen_except/a1.toml

check-a1-frozen-except:
	@scripts/steps.sh $(foreach level,$(PARTITIONS),"$(FROZEN_EXCEPT) --start build/$(level)/final.def \
		--final $(A1_BUILD)/$(level)/final.def --config signoff/$(level)_a1.toml")

# In the case, a spare's input moves from its tie net to net kept, where a
# V1 cut of the tie net already stood, and its output gains a load. Net moved
# keeps its pins but the router lands it on a new cut.
check-a1-frozen-except-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/frozen_except_case.log "excepts moved, which is not a rewired net" \
		$(FROZEN_EXCEPT_CASE) --final $(CHECK_CASES)/frozen_except/final.def
	@$(EXPECT_FAILURE) $(CHECK_OUT)/frozen_except_missing_case.log "could not run: no DEF .*/none.def" \
		$(FROZEN_EXCEPT_CASE) --final $(CHECK_CASES)/frozen_except/none.def

# MEMORY CLOCKS
# The flow hangs the memories' clock pins on the register tree after the tree
# is built, so neither the tree builder nor its skew report sees them. Each
# memory clock pin's late arrival is reported beside the flops' arrivals, at
# the slow and fast corners with the final parasitics, for each partition
# and for the flat top. MEMORY_CLOCK_BUILDS names the build folders, each
# laid out as build/LEVEL.
MEMORY_CLOCK_BUILDS ?= build $(A1_BUILD)
MEMORY_CLOCK_CORNERS := slow fast
memory-clock-spefs = - $(1)/hje_top/final.spef $(foreach pair,$(FLAT_INSTANCES), \
	$(word 1,$(subst :, ,$(pair))) $(1)/$(word 2,$(subst :, ,$(pair)))/final.spef)

# $(call memory_clock_run,TOP,NETLISTS,PATHS AND SPEFS,SDC,MACROS,LOG PREFIX)
define memory_clock_run
for corner in $(MEMORY_CLOCK_CORNERS); do \
	CLOCKS_TOP=$(strip $(1)) CLOCKS_CORNER=$$corner CLOCKS_MACROS="$(strip $(5))" CLOCKS_NETLISTS="$(strip $(2))" \
	CLOCKS_SPEFS="$(strip $(3))" CLOCKS_SDC=$(strip $(4)) THREADS=$(THREADS) \
	$(PNR) -exit scripts/checks/memory_clocks.tcl > $(strip $(6))_$$corner.log 2>&1 \
		|| tail -n 20 $(strip $(6))_$$corner.log; done
endef

# $(call memory_clocks,BUILD FOLDER,OUTPUT FOLDER)
define memory_clocks
@rm -rf $(2)
@mkdir -p $(2)
@for file in $(LEVELS:%=$(1)/%/final.spef); do test -f $$file || { echo "memory clocks: no parasitics $$file"; exit 1; }; done
@for file in $(LEVELS:%=$(1)/%/final.v); do test -f $$file || { echo "memory clocks: no final netlist $$file"; exit 1; }; done
@$(foreach level,$(PARTITIONS),echo "memory clocks of $(level) in $(1)"; \
	$(call memory_clock_run,$(level),$(1)/$(level)/final.v,- $(1)/$(level)/final.spef,constraints/$(level).sdc, \
		$(MACROS_$(level)),$(2)/$(level));)
@echo "memory clocks of hje_top in $(1), flat"; \
	$(call memory_clock_run,hje_top,$(LEVELS:%=$(1)/%/final.v),$(call memory-clock-spefs,$(1)),constraints/hje_top.sdc, \
		$(FLAT_MACROS),$(2)/hje_top)
set -o pipefail; python3 scripts/checks/memory_clocks.py --folder $(2) --levels $(PARTITIONS) hje_top | tee $(2).txt
endef

.PHONY: check-memory-clocks check-memory-clocks-in check-memory-clocks-tiny
check-memory-clocks:
	@scripts/steps.sh $(foreach build,$(MEMORY_CLOCK_BUILDS), \
		"$(MAKE) --no-print-directory check-memory-clocks-in MEMORY_CLOCK_BUILD=$(build)")

check-memory-clocks-in:
	$(call memory_clocks,$(MEMORY_CLOCK_BUILD),$(CHECK_OUT)/memory_clocks/$(subst /,_,$(MEMORY_CLOCK_BUILD)))

# The case's memory is clocked from a port that carries no clock.
check-memory-clocks-tiny:
	@rm -rf $(CHECK_OUT)/memory_clocks_case
	@mkdir -p $(CHECK_OUT)/memory_clocks_case
	@$(call memory_clock_run,memory_case,$(CHECK_CASES)/memory_clocks/memory_case.v,,$(CHECK_CASES)/memory_clocks/memory_case.sdc, \
		fakeram7_128x64,$(CHECK_OUT)/memory_clocks_case/memory_case)
	python3 scripts/checks/memory_clocks.py --folder $(CHECK_OUT)/memory_clocks_case --levels memory_case

check-memory-clocks-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/memory_clocks_missing_case.log "no parasitics $(CHECK_OUT)/none/hje_slice/final.spef" \
		$(MAKE) --no-print-directory check-memory-clocks-in MEMORY_CLOCK_BUILD=$(CHECK_OUT)/none
	@$(EXPECT_FAILURE) $(CHECK_OUT)/memory_clocks_case.log "u_macro/clk \(fakeram7_128x64\) has no clock arrival" \
		$(MAKE) --no-print-directory check-memory-clocks-tiny

# STEPPING B0
# B0 is laid out anew in build/b0, so the checks above run on it with
# CHECK_BUILD pointed there and their output in build/checks/b0. The scripts
# are the ones that the A0 bad cases test, so B0 adds no case of its own.
# The layer comparison, the spare report and the frozen exceptions judge a
# metal-only respin against A0 and do not apply to a full-layer stepping.
B0_CHECKS := check-spares-b0 check-floorplan-b0 check-slvt-b0 check-layout-b0 check-four-state-b0 \
	check-scan-shift-b0 check-flat-timing-b0 check-memory-clocks-b0 check-grid-drop-b0 check-build-rate-b0
B0_CHECK_OUT := $(CHECK_OUT)/b0
PROJECT_CHECKS += $(B0_CHECKS)

# $(call b0_check,TARGET[,VARIABLES])
b0_check = $(MAKE) --no-print-directory $(1) CHECK_BUILD=$(B0_LEVEL_DIR) CHECK_OUT=$(B0_CHECK_OUT) $(2)

.PHONY: $(B0_CHECKS) $(LAYOUT_LEVELS:%=check-layout-b0-%)
check-spares-b0:
	@$(call b0_check,check-spares)

check-floorplan-b0:
	@$(call b0_check,check-floorplan)

# The latest netlists are the final ones, so this is also check-slvt.
check-slvt-b0:
	@$(call b0_check,check-slvt-latest)

check-four-state-b0:
	@$(call b0_check,check-four-state,SOURCES_hje_top="$(B0_SOURCES_hje_top)")

check-scan-shift-b0:
	@$(call b0_check,check-scan-shift)

check-flat-timing-b0:
	@$(MAKE) --no-print-directory check-flat-timing-in FLAT_TOP_BUILD=$(B0_LEVEL_DIR) \
		FLAT_PARTITION_BUILD=$(B0_LEVEL_DIR) FLAT_OUT=$(B0_CHECK_OUT)/flat_timing

check-memory-clocks-b0:
	@$(MAKE) --no-print-directory check-memory-clocks-in MEMORY_CLOCK_BUILD=$(B0_LEVEL_DIR)

check-grid-drop-b0:
	@$(call b0_check,check-grid-drop,SIGNOFF_RUN_SUFFIX=_b0)

check-build-rate-b0: b0-sources
	@$(call b0_check,check-build-rate,BUILD_RATE_SOURCES="$(B0_SOURCES_hje_top)")

# The layout targets of each B0 level, with its own settings and routed DEF.
# The stages are not prerequisites, so that a missing DEF fails the check
# rather than starting a layout.
check-layout-b0:
	@scripts/steps.sh $(foreach level,$(LAYOUT_LEVELS),"$(MAKE) --no-print-directory check-layout-b0-$(level)")

$(LAYOUT_LEVELS:%=check-layout-b0-%): check-layout-b0-%:
	$(LAYOUT_PYTHON) flow/check_targets.py --settings flow/settings/$*_b0.tcl \
		$(foreach stage,floorplan:2_floorplan placed:3_place routed:final, \
			--$(word 1,$(subst :, ,$(stage))) $(B0_LEVEL_DIR)/$*/$(word 2,$(subst :, ,$(stage))).def) \
		--lef $(LAYOUT_CELL_LEFS) $(LAYOUT_MACROS_$*:%=$(LAYOUT_PLATFORM)/lef/%.lef) \
			$(foreach block,$(LAYOUT_BLOCKS_$*),$(B0_LEVEL_DIR)/$(block)/views/$(block).lef)

# STEPPING C0
# C0 is laid out anew in build/c0 in a smaller outline, and the checks above
# run on it as on B0, with the start utilization of each partition that the
# C0 plan gives. Its case holds B0's partitions, which start at 53%, to C0's
# targets, and the floorplan check must fail them.
C0_START_hje_slice := 70
C0_START_hje_shuffle := 57
C0_CHECKS := check-spares-c0 check-floorplan-c0 check-slvt-c0 check-layout-c0 check-four-state-c0 \
	check-scan-shift-c0 check-flat-timing-c0 check-memory-clocks-c0 check-grid-drop-c0
C0_CHECK_OUT := $(CHECK_OUT)/c0
PROJECT_CHECKS += $(C0_CHECKS) check-floorplan-c0-case

# $(call c0_check,TARGET[,VARIABLES])
c0_check = $(MAKE) --no-print-directory $(1) CHECK_BUILD=$(C0_LEVEL_DIR) CHECK_OUT=$(C0_CHECK_OUT) $(2)

.PHONY: $(C0_CHECKS) check-floorplan-c0-case $(LAYOUT_LEVELS:%=check-layout-c0-%)
check-spares-c0:
	@$(call c0_check,check-spares)

check-floorplan-c0:
	python3 scripts/checks/floorplan.py --lef $(KIT_LEFS) $(foreach level,$(LEVELS),$(MACRO_LEFS_$(level))) \
		$(foreach partition,$(PARTITIONS),$(C0_LEVEL_DIR)/$(partition)/views/$(partition).lef) \
		$(foreach partition,$(PARTITIONS),--partition-target $(partition)=$(C0_START_$(partition))) \
		--start $(PARTITIONS:%=$(C0_LEVEL_DIR)/%/2_floorplan.def) \
		--current $(PARTITIONS:%=$(C0_LEVEL_DIR)/%/final.def) --top $(C0_LEVEL_DIR)/hje_top/final.def

check-floorplan-c0-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/floorplan_c0_case.log "hje_slice starts at [0-9.]+% utilization, target $(C0_START_hje_slice)%" \
		python3 scripts/checks/floorplan.py --lef $(KIT_LEFS) $(foreach level,$(LEVELS),$(MACRO_LEFS_$(level))) \
		$(foreach partition,$(PARTITIONS),$(B0_LEVEL_DIR)/$(partition)/views/$(partition).lef) \
		$(foreach partition,$(PARTITIONS),--partition-target $(partition)=$(C0_START_$(partition))) \
		--start $(PARTITIONS:%=$(B0_LEVEL_DIR)/%/2_floorplan.def) --top $(B0_LEVEL_DIR)/hje_top/final.def

check-slvt-c0:
	@$(call c0_check,check-slvt-latest)

check-four-state-c0:
	@$(call c0_check,check-four-state,SOURCES_hje_top="$(B0_SOURCES_hje_top)")

check-scan-shift-c0:
	@$(call c0_check,check-scan-shift)

check-flat-timing-c0:
	@$(MAKE) --no-print-directory check-flat-timing-in FLAT_TOP_BUILD=$(C0_LEVEL_DIR) \
		FLAT_PARTITION_BUILD=$(C0_LEVEL_DIR) FLAT_OUT=$(C0_CHECK_OUT)/flat_timing

check-memory-clocks-c0:
	@$(MAKE) --no-print-directory check-memory-clocks-in MEMORY_CLOCK_BUILD=$(C0_LEVEL_DIR)

check-grid-drop-c0:
	@$(call c0_check,check-grid-drop,SIGNOFF_RUN_SUFFIX=_c0)

check-layout-c0:
	@scripts/steps.sh $(foreach level,$(LAYOUT_LEVELS),"$(MAKE) --no-print-directory check-layout-c0-$(level)")

$(LAYOUT_LEVELS:%=check-layout-c0-%): check-layout-c0-%:
	$(LAYOUT_PYTHON) flow/check_targets.py --settings flow/settings/$*_c0.tcl \
		$(if $(C0_START_$*),--utilization 0.$(C0_START_$*)) \
		$(foreach stage,floorplan:2_floorplan placed:3_place routed:final, \
			--$(word 1,$(subst :, ,$(stage))) $(C0_LEVEL_DIR)/$*/$(word 2,$(subst :, ,$(stage))).def) \
		--lef $(LAYOUT_CELL_LEFS) $(LAYOUT_MACROS_$*:%=$(LAYOUT_PLATFORM)/lef/%.lef) \
			$(foreach block,$(LAYOUT_BLOCKS_$*),$(C0_LEVEL_DIR)/$(block)/views/$(block).lef)

# SCAN STAGES BETWEEN CLOCKS
# Each scan stage between clk and reg_clk, timed for hold at the fast corner
# with the clocks pulsed together as in shift. Sign-off's shift mode times
# these stages itself, so this report is not among make checks. It gives the
# list of stages for the run records, and its case is B0's top, which fails.
SCAN_CROSSING_DIR_a0 := build/hje_top
SCAN_CROSSING_DIR_a1 := build/a1/hje_top
SCAN_CROSSING_DIR_b0 := build/b0/hje_top
SCAN_CROSSING_DIR_c0 := build/c0/hje_top
SCAN_CROSSING_DIR_a2 := build/a2/hje_top
SCAN_CROSSING_DIR_b1 := build/b1/hje_top
SCAN_CROSSING_LEVEL_a0 := hje_top
SCAN_CROSSING_LEVEL_a1 := hje_top
SCAN_CROSSING_LEVEL_a2 := hje_top
SCAN_CROSSING_LEVEL_b1 := hje_top_b0
SCAN_CROSSING_VIEWS_a1 := build/a1/%s/views
SCAN_CROSSING_VIEWS_a2 := build/a1/%s/views
.PHONY: $(foreach stepping,a0 a1 a2 b0 b1 c0,check-scan-crossings-$(stepping)) check-scan-crossings-case
$(foreach stepping,a0 a1 a2 b0 b1 c0,check-scan-crossings-$(stepping)): check-scan-crossings-%:
	@mkdir -p $(CHECK_OUT)/$*
	@SDC_MODE=shift LEVEL=$(or $(SCAN_CROSSING_LEVEL_$*),hje_top_$*) BUILD_DIR=$(SCAN_CROSSING_DIR_$*) THREADS=2 CORNERS=fast \
		$(if $(SCAN_CROSSING_VIEWS_$*),PARTITION_VIEWS=$(SCAN_CROSSING_VIEWS_$*)) \
		LAYOUT_HOOKS=$(LAYOUT_HOOKS) PYTHON=python3 CROSSING_REPORT=$(CHECK_OUT)/$*/scan_crossings.txt \
		$(PNR) -exit scripts/checks/scan_crossings.tcl > $(CHECK_OUT)/$*/scan_crossings.log 2>&1 \
		|| { tail -n 20 $(CHECK_OUT)/$*/scan_crossings.log; exit 1; }
	@tail -n 1 $(CHECK_OUT)/$*/scan_crossings.txt
	@! grep -q " [1-9][0-9]* of them short of hold" $(CHECK_OUT)/$*/scan_crossings.txt
check-scan-crossings-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/scan_crossings_case.log "of them short of hold" \
		$(MAKE) --no-print-directory check-scan-crossings-b0 CHECK_OUT=$(CHECK_OUT)/scan_crossings_case

# SHIFT-MODE EXCEPTION
# The shift mode leaves hold unchecked from reg_clk to the D pins of the
# register port's clk flops. On each top the check proves that every such
# pin belongs to a scan flop whose scan enable is held at 1 in shift, and
# that without the exception some of them miss hold, so that it is needed.
# Its case holds one covered flop's scan enable at 0, which must fail.
SHIFT_EXCEPTION_STEPPINGS := a0 a1 a2 b0 b1 c0
SHIFT_EXCEPTION_LEVEL_a0 := hje_top
SHIFT_EXCEPTION_LEVEL_a1 := hje_top
SHIFT_EXCEPTION_LEVEL_a2 := hje_top
SHIFT_EXCEPTION_LEVEL_b1 := hje_top_b0
SHIFT_EXCEPTION_DIR_a0 := build/hje_top
SHIFT_EXCEPTION_VIEWS_a1 := build/a1/%s/views
SHIFT_EXCEPTION_VIEWS_a2 := build/a1/%s/views
SHIFT_EXCEPTION_CHECKS := $(SHIFT_EXCEPTION_STEPPINGS:%=check-shift-exception-%)
PROJECT_CHECKS += $(SHIFT_EXCEPTION_CHECKS) check-shift-exception-case

.PHONY: $(SHIFT_EXCEPTION_CHECKS) check-shift-exception-case
$(SHIFT_EXCEPTION_CHECKS): check-shift-exception-%:
	@mkdir -p $(CHECK_OUT)/$*
	@SDC_MODE=shift LEVEL=$(or $(SHIFT_EXCEPTION_LEVEL_$*),hje_top_$*) \
		BUILD_DIR=$(or $(SHIFT_EXCEPTION_DIR_$*),build/$*/hje_top) THREADS=2 CORNERS=fast \
		$(if $(SHIFT_EXCEPTION_VIEWS_$*),PARTITION_VIEWS=$(SHIFT_EXCEPTION_VIEWS_$*)) \
		LAYOUT_HOOKS=$(LAYOUT_HOOKS) PYTHON=python3 EXCEPTION_REPORT=$(CHECK_OUT)/$*/shift_exception.txt \
		$(EXCEPTION_FAULT) $(PNR) -exit scripts/checks/shift_exceptions.tcl > $(CHECK_OUT)/$*/shift_exception.log 2>&1 \
		|| { tail -n 5 $(CHECK_OUT)/$*/shift_exception.log; exit 1; }
	@sed 's/^/$*: /' $(CHECK_OUT)/$*/shift_exception.txt

check-shift-exception-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/shift_exception_case.log "1 not held in scan mode" \
		$(MAKE) --no-print-directory check-shift-exception-c0 EXCEPTION_FAULT=SHIFT_EXCEPTION_FAULT=1 \
		CHECK_OUT=$(CHECK_OUT)/shift_exception_case

# RESPINS A2 AND B1
# Each respin is a released top changed on V1 and above, beside that
# stepping's partitions. The respin's folder gets links to those partitions,
# so that the checks above read it as one build. The top's chains are the
# respin's, and the partitions' those of A0 and B0, which A1 kept.
RESPIN_BASE_a2 := build/a1/hje_top
RESPIN_BASE_b1 := build/b0/hje_top
RESPIN_STEPPINGS_a2 := A1 A2
RESPIN_STEPPINGS_b1 := B0 B1
RESPIN_SOURCES_a2 = $(SOURCES_hje_top:%=$(A1_SRC)/%)
RESPIN_SOURCES_b1 = $(B0_SOURCES_hje_top)
RESPIN_PARTITION_CHAINS_a2 := build
RESPIN_PARTITION_CHAINS_b1 := build/b0
RESPIN_CHECKS := $(foreach respin,a2 b1,check-spare-report-$(respin) check-layer-xor-$(respin) \
	check-$(respin)-frozen-except check-four-state-$(respin) check-scan-shift-$(respin) check-flat-timing-$(respin) \
	check-grid-drop-$(respin))
PROJECT_CHECKS += $(RESPIN_CHECKS) check-spare-report-respin-case

# $(call respin_check,RESPIN,TARGET[,VARIABLES])
respin_check = $(MAKE) --no-print-directory $(2) CHECK_BUILD=build/$(1) CHECK_OUT=$(CHECK_OUT)/$(1) $(3)

.PHONY: $(RESPIN_CHECKS) $(foreach respin,a2 b1,respin-partitions-$(respin))
$(foreach respin,a2 b1,respin-partitions-$(respin)): respin-partitions-%:
	@mkdir -p build/$*
	@$(foreach partition,$(PARTITIONS),ln -sfn ../$(notdir $(RESPIN_PARTITIONS_$*))/$(partition) build/$*/$(partition);)

$(foreach respin,a2 b1,check-spare-report-$(respin)): check-spare-report-%:
	@mkdir -p $(CHECK_OUT)/$*
	set -o pipefail; python3 scripts/checks/spares.py --lef $(KIT_LEFS) --report --near 'hje_top=u_regport.*' \
		--steppings $(RESPIN_STEPPINGS_$*) --a1 build/$*/hje_top/final.def -- $(RESPIN_BASE_$*)/final.def \
		| tee $(CHECK_OUT)/$*/spare_report.txt

# The case holds B1 to a bar of 2.4%, which its unused spares do not meet
# after the ECO (2.14% of the top's instances).
check-spare-report-respin-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/spare_report_respin_case.log "unused spares are [0-9.]+% of [0-9]+ instances, under 2.4%" \
		python3 scripts/checks/spares.py --lef $(KIT_LEFS) --report --share 2.4 --steppings B0 B1 \
		--a1 build/b1/hje_top/final.def -- $(RESPIN_BASE_b1)/final.def

$(foreach respin,a2 b1,check-layer-xor-$(respin)): check-layer-xor-%:
	@mkdir -p $(CHECK_OUT)/$*
	set -o pipefail; $(LAYER_XOR) --steppings $(RESPIN_STEPPINGS_$*) \
		--level hje_top $(RESPIN_BASE_$*)/final.gds build/$*/hje_top/final.gds \
		| tee $(CHECK_OUT)/$*/layer_xor.txt

$(foreach respin,a2 b1,check-$(respin)-frozen-except): check-%-frozen-except:
	$(FROZEN_EXCEPT) --start $(RESPIN_BASE_$*)/final.def --final build/$*/hje_top/final.def --config signoff/hje_top_$*.toml

$(foreach respin,a2 b1,check-four-state-$(respin)): check-four-state-%: respin-partitions-%
	@$(call respin_check,$*,check-four-state,SOURCES_hje_top="$(RESPIN_SOURCES_$*)")

$(foreach respin,a2 b1,check-scan-shift-$(respin)): check-scan-shift-%: respin-partitions-%
	@$(call respin_check,$*,check-scan-shift-hje_top,SCAN_CHAINS_hje_top="build/$*/hje_top/scan/chains.txt:0 \
		$(RESPIN_PARTITION_CHAINS_$*)/hje_shuffle/scan/chains.txt:6 \
		$(foreach first,12 18 24 30,$(RESPIN_PARTITION_CHAINS_$*)/hje_slice/scan/chains.txt:$(first))")

$(foreach respin,a2 b1,check-flat-timing-$(respin)): check-flat-timing-%: respin-partitions-%
	@$(MAKE) --no-print-directory check-flat-timing-in FLAT_TOP_BUILD=build/$* FLAT_PARTITION_BUILD=build/$* \
		FLAT_OUT=$(CHECK_OUT)/$*/flat_timing

$(foreach respin,a2 b1,check-grid-drop-$(respin)): check-grid-drop-%: respin-partitions-%
	@$(call respin_check,$*,check-grid-drop,GRID_TOP_RUN=hje_top_$* \
		SIGNOFF_RUN_SUFFIX=_$(notdir $(RESPIN_PARTITIONS_$*)))

# BUILD RATE
# In a uniform shuffle a node receives as many tuples as it sends, so its host
# rate holds only while its receive side builds as fast. The rate bench feeds
# the receive side from seven remote nodes whenever it holds a lane-buffer
# credit, once alone and once beside this node's own stream. The receive-only
# figures are held to the 1.75 tuples a cycle of the specification's rates,
# and the mixed ones are printed beside them. BUILD_RATE_SOURCES takes the
# RTL of another stepping.
BUILD_RATE_OUT = $(CHECK_OUT)/build_rate
BUILD_RATE_SOURCES ?= $(SOURCES_hje_top)
BUILD_RATE_BENCH := tb/cells/ICGx1_ASAP7_75t_L.sv tb/hje_tb_pkg.sv tb/hje_rate_fabric.sv tb/hje_rate_tb.sv
BUILD_RATE_TESTS := build_rate build_rate_mixed
BUILD_RATE_SEEDS := 1 2 3
BUILD_RATE_LOGS = $(foreach test,$(BUILD_RATE_TESTS),$(BUILD_RATE_SEEDS:%=$(BUILD_RATE_OUT)/$(test)_seed%.log))
BUILD_RATE := python3 scripts/checks/build_rate.py --limit 1.75 --held build_rate

.PHONY: check-build-rate check-build-rate-case
check-build-rate:
	@rm -rf $(BUILD_RATE_OUT)
	@mkdir -p $(BUILD_RATE_OUT)
	@for test in $(BUILD_RATE_TESTS); do for seed in $(BUILD_RATE_SEEDS); do \
		echo "rate bench: +test=$$test +seed=$$seed"; \
		$(call simulate,hje_rate_tb,$(MACRO_MODELS) $(BUILD_RATE_SOURCES) $(BUILD_RATE_BENCH), \
			+test=$$test +seed=$$seed,1,$(BUILD_RATE_OUT)/$${test}_seed$$seed.log); \
	done; done
	$(BUILD_RATE) $(BUILD_RATE_LOGS)

# A bench log at 1.80 must pass. One without its figure and one at 1.72
# must fail.
check-build-rate-case:
	@mkdir -p $(CHECK_OUT)
	@$(BUILD_RATE) $(CHECK_CASES)/build_rate/good.log > $(CHECK_OUT)/build_rate_good.log 2>&1 \
		|| { cat $(CHECK_OUT)/build_rate_good.log; echo "the build rate check failed its good case"; exit 1; }
	@grep -q "^lowest build_rate: 1.800 (seed 1)" $(CHECK_OUT)/build_rate_good.log \
		|| { cat $(CHECK_OUT)/build_rate_good.log; echo "the build rate check did not report 1.800"; exit 1; }
	@$(EXPECT_FAILURE) $(CHECK_OUT)/build_rate_missing_case.log "0 build_rate lines, expected one" \
		$(BUILD_RATE) $(CHECK_CASES)/build_rate/good.log $(CHECK_CASES)/build_rate/missing.log
	@$(EXPECT_FAILURE) $(CHECK_OUT)/build_rate_low_case.log "build_rate seed 2 builds 1.720 tuples a cycle, below 1.75" \
		$(BUILD_RATE) $(CHECK_CASES)/build_rate/good.log $(CHECK_CASES)/build_rate/low.log
