SHELL := /bin/bash
.DEFAULT_GOAL := synth

include tools/tools.mk

# KIT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
kit-libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))
SLOW_LIBS := $(call kit-libs,SS)
TYPICAL_LIBS := $(call kit-libs,TT)
FAST_LIBS := $(call kit-libs,FF)
KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# LEVELS
PARTITIONS := hje_slice hje_shuffle
LEVELS := $(PARTITIONS) hje_top
CORNERS := slow typical fast

DESIGN_hje_top := design.json
DESIGN_hje_slice := designs/hje_slice.json
DESIGN_hje_shuffle := designs/hje_shuffle.json

MACROS_hje_slice := fakeram_256x128 fakeram7_128x64
MACROS_hje_shuffle := fakeregfile_64x64 fakeregfile_128x64
MACROS_hje_top :=
BOXES_hje_top := $(PARTITIONS)
RESETS_hje_top := rst_n reg_rst_n
RESETS_hje_slice := rst
RESETS_hje_shuffle := rst

design-field = $(shell python3 scripts/design_field.py $(1) $(2))

$(foreach level,$(LEVELS), \
	$(eval SOURCES_$(level) := $(call design-field,$(DESIGN_$(level)),files)) \
	$(eval MACRO_LIBS_$(level) := $(MACROS_$(level):%=$(KIT_LIB_DIR)/%.lib)) \
	$(eval MACRO_LEFS_$(level) := $(MACROS_$(level):%=$(KIT_LEF_DIR)/%.lef)))

# The top is built against the partitions' slow views once they exist, and
# against bare boxes before that.
VIEW_LIBS_hje_top := $(wildcard $(foreach partition,$(PARTITIONS), \
	build/$(partition)/views/$(partition)_slow.lib))

# CONTENT STAMPS
# build/hash/FILE holds the sha256 of FILE and is rewritten only when the
# content changes. A stage whose prerequisites are $(call content,FILES) is
# redone for new content and not for new dates.
content = $(addprefix build/hash/,$(1))

define stamp_content
@mkdir -p $(@D)
@sha256sum $< > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/hash/%: % FORCE
	$(stamp_content)

.NOTINTERMEDIATE:
.PHONY: FORCE
FORCE:

# LAYOUT
-include flow/layout.mk

# SYNTHESIS
define level_rules
SYNTH_INPUTS_$(1) := $$(DESIGN_$(1)) $$(SOURCES_$(1)) constraints/$(1).sdc tools/synth.tcl \
	tools/tools.mk $$(VIEW_LIBS_$(1))

build/$(1)/synth.sdc: build/$(1)/synth.v ;
build/$(1)/synth.v: $$(call content,$$(SYNTH_INPUTS_$(1)))
	$$(call synthesize,$(1))
	cp constraints/$(1).sdc build/$(1)/synth.sdc
	@python3 scripts/cells.py build/$(1)/synth.v

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-views
$(1)-synth: build/$(1)/synth.v build/$(1)/synth.sdc
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb build/$(1)/3_place.def
$(1)-cts: build/$(1)/4_cts.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-final: build/$(1)/final.def build/$(1)/final.gds build/$(1)/final.v
$(1)-views: build/$(1)/views/$(1).lef $(CORNERS:%=build/$(1)/views/$(1)_%.lib)

# EQUIVALENCE
EQUIV_STAGE_$(1) ?= 3_place

.PHONY: $(1)-equiv
$(1)-equiv: build/$(1)/$$(EQUIV_STAGE_$(1)).odb build/$(1)/synth.v
	$$(call prove,$(1),build/$(1)/$$(EQUIV_STAGE_$(1)).odb)

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: synth
synth: $(LEVELS:%=%-synth)

# HAND-OFF VIEWS
# The engine goes to chip integration as one block in each stepping: its GDS,
# abstract, timing views at each corner, netlist, parasitics and constraints
# for each mode.
ifdef layout_views
$(eval $(call layout_views,hje_top))
endif

HANDOFF_FROM_a0 := build/hje_top
HANDOFF_FROM_a1 := build/a1/hje_top
HANDOFF_FROM_b0 := build/b0/hje_top
HANDOFF_FROM_c0 := build/c0/hje_top
HANDOFF_FROM_a2 := build/a2/hje_top
HANDOFF_FROM_b1 := build/b1/hje_top
STEPPINGS := a0 a1 a2 b0 b1 c0

# The scan description lists every chain of a stepping, the top's and the
# partitions', from the flow's chain lists: the top's own, and the
# partitions' of the stepping whose layouts it takes (A1 keeps A0's chains).
# A list is written by placement and may be rewritten by a later stage, so
# the description waits for each level's final database.
scan-lists = $(1)/hje_top/scan/chains.txt:0 $(2)/hje_shuffle/scan/chains.txt:6:u_shuffle \
	$(foreach pair,0:12 1:18 2:24 3:30,$(2)/hje_slice/scan/chains.txt:$(lastword $(subst :, ,$(pair))):u_slice$(firstword $(subst :, ,$(pair))))
SCAN_LISTS_a0 := $(call scan-lists,build,build)
SCAN_LISTS_a1 := $(SCAN_LISTS_a0)
SCAN_LISTS_a2 := $(call scan-lists,build/a2,build)
SCAN_LISTS_b0 := $(call scan-lists,build/b0,build/b0)
SCAN_LISTS_b1 := $(call scan-lists,build/b1,build/b0)
SCAN_LISTS_c0 := $(call scan-lists,build/c0,build/c0)

define handoff_views
HANDOFF_$(1) := $$(foreach kind,gds lef v spef,build/handoff/$(1)/hje_top.$$(kind)) \
	$$(CORNERS:%=build/handoff/$(1)/hje_top_%.lib) $$(HANDOFF_MODES:%=build/handoff/$(1)/hje_top_%.sdc) \
	build/handoff/$(1)/hje_top_scan.txt
build/handoff/$(1)/hje_top_scan.txt: $$(sort $$(foreach spec,$$(SCAN_LISTS_$(1)), \
		$$(patsubst %/scan/chains.txt,%/6_final.odb,$$(firstword $$(subst :, ,$$(spec)))))) scripts/scan_description.py
	@mkdir -p $$(@D)
	python3 scripts/scan_description.py --stepping $(1) --chains $$(SCAN_LISTS_$(1)) --output $$@
build/handoff/$(1)/hje_top.gds: $$(HANDOFF_FROM_$(1))/final.gds
build/handoff/$(1)/hje_top.lef: $$(HANDOFF_FROM_$(1))/views/hje_top.lef
build/handoff/$(1)/hje_top.v: $$(HANDOFF_FROM_$(1))/final.v
build/handoff/$(1)/hje_top.spef: $$(HANDOFF_FROM_$(1))/final.spef
$$(CORNERS:%=build/handoff/$(1)/hje_top_%.lib): build/handoff/$(1)/hje_top_%.lib: $$(HANDOFF_FROM_$(1))/views/hje_top_%.lib
$$(HANDOFF_MODES:%=build/handoff/$(1)/hje_top_%.sdc): build/handoff/$(1)/hje_top_%.sdc: $$(HANDOFF_FROM_$(1))/sdc/hje_top_%.sdc
$$(filter-out %_scan.txt,$$(HANDOFF_$(1))):
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach stepping,$(STEPPINGS),$(eval $(call handoff_views,$(stepping))))

.PHONY: views
views: $(foreach stepping,$(STEPPINGS),$(HANDOFF_$(stepping)))

# STEPPING A1
# A1 is A0 with the patches of eco/a1 applied, in name order, to a copy of
# the RTL, the bench and the design files in build/a1/src. A0's own files
# stay as they are, so its netlists and layouts are not built again.
A1_SRC := build/a1/src
A1_COPIED := rtl tb design.json designs
A1_PATCHES := $(sort $(wildcard eco/a1/*.patch))
A1_INPUTS := $(A1_PATCHES) $(shell find $(A1_COPIED) -type f | sort) scripts/stepping_design.py

$(A1_SRC)/design.json: $(call content,$(A1_INPUTS))
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r $(A1_COPIED) $(A1_SRC)/
	set -e; for patch in $(A1_PATCHES); do \
		patch -d $(A1_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; done
	python3 scripts/stepping_design.py --folder $(A1_SRC) --copied rtl --copied tb \
		$(A1_SRC)/design.json $(A1_SRC)/designs/*.json
$(addprefix $(A1_SRC)/,$(filter-out design.json,$(shell find $(A1_COPIED) -type f))): $(A1_SRC)/design.json ;

.PHONY: a1-sources
a1-sources: $(A1_SRC)/design.json

# The partitions' A1 netlists are the reference of their ECOs. The top's RTL
# does not change, so its A0 netlist serves both steppings.
define a1_level_rules
A1_SOURCES_$(1) := $$(SOURCES_$(1):%=$(A1_SRC)/%)

build/a1/$(1)/synth.sdc: build/a1/$(1)/synth.v ;
build/a1/$(1)/synth.v: $$(call content,$$(A1_SOURCES_$(1)) $$(DESIGN_$(1)) constraints/$(1).sdc \
		tools/synth.tcl tools/tools.mk)
	$$(call synthesize,$(1),build/a1/$(1),$$(A1_SOURCES_$(1)))
	cp constraints/$(1).sdc build/a1/$(1)/synth.sdc

.PHONY: $(1)-a1-equiv
$(1)-a1-equiv: build/a1/$(1)/6_final.odb build/a1/$(1)/synth.v
	$$(call prove,$(1),build/a1/$(1)/6_final.odb,build/a1/$(1),$$(A1_SOURCES_$(1)),rst=1)
endef
$(foreach level,$(PARTITIONS),$(eval $(call a1_level_rules,$(level))))

# A0 UNCHANGED
# A0's netlists, layouts and views must come out byte for byte as signed off,
# whatever A1 adds. runs/a0_products.sha256 is written by make a0-manifest
# from the signed-off build and read by check-a0-unchanged.
A0_PRODUCTS := $(foreach level,$(LEVELS),$(addprefix build/$(level)/,synth.v final.v final.def final.spef final.gds)) \
	$(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef $(CORNERS:%=build/$(level)/views/$(level)_%.lib))

.PHONY: a0-manifest check-a0-unchanged check-a0-unchanged-case
a0-manifest: $(A0_PRODUCTS)
	sha256sum $^ > runs/a0_products.sha256

check-a0-unchanged: $(A0_PRODUCTS)
	sha256sum --check --strict --quiet runs/a0_products.sha256
	@echo "A0 unchanged: $(words $(A0_PRODUCTS)) files as signed off"

# The check must fail on a manifest with one changed digest.
check-a0-unchanged-case:
	@mkdir -p build/checks
	@sed -E '1s/^0/1/;t;1s/^./0/' runs/a0_products.sha256 > build/checks/a0_products_bad.sha256
	@if sha256sum --check --strict --quiet build/checks/a0_products_bad.sha256 > build/checks/a0_unchanged_case.log 2>&1; then \
		echo "the A0 check passed a changed digest"; exit 1; fi
	@grep -q "FAILED" build/checks/a0_unchanged_case.log || { cat build/checks/a0_unchanged_case.log; exit 1; }
	@echo "A0 check case: $$(grep -c FAILED build/checks/a0_unchanged_case.log) file reported changed, as planted"

# A1 stays as signed off in the same way. The top's netlist and layout are
# copies of A0's, and its GDS and views hold the A1 partitions.
A1_PRODUCTS := $(foreach level,$(PARTITIONS),$(addprefix build/a1/$(level)/,synth.v final.v final.def final.spef final.gds)) \
	$(addprefix build/a1/hje_top/,final.v final.def final.spef final.gds) \
	$(foreach level,$(LEVELS),build/a1/$(level)/views/$(level).lef $(CORNERS:%=build/a1/$(level)/views/$(level)_%.lib))

.PHONY: a1-manifest check-a1-unchanged check-a1-unchanged-case
a1-manifest: $(A1_PRODUCTS)
	sha256sum $^ > runs/a1_products.sha256

check-a1-unchanged: $(A1_PRODUCTS)
	sha256sum --check --strict --quiet runs/a1_products.sha256
	@echo "A1 unchanged: $(words $(A1_PRODUCTS)) files as signed off"

check-a1-unchanged-case:
	@mkdir -p build/checks
	@sed -E '1s/^0/1/;t;1s/^./0/' runs/a1_products.sha256 > build/checks/a1_products_bad.sha256
	@if sha256sum --check --strict --quiet build/checks/a1_products_bad.sha256 > build/checks/a1_unchanged_case.log 2>&1; then \
		echo "the A1 check passed a changed digest"; exit 1; fi
	@grep -q "FAILED" build/checks/a1_unchanged_case.log || { cat build/checks/a1_unchanged_case.log; exit 1; }
	@echo "A1 check case: $$(grep -c FAILED build/checks/a1_unchanged_case.log) file reported changed, as planted"

# B0 is held in the same way from its release run on, so that a later
# stepping can show that it left B0 as signed off.
B0_PRODUCTS := $(foreach level,$(LEVELS),$(addprefix build/b0/$(level)/,synth.v final.v final.def final.spef final.gds)) \
	$(foreach level,$(PARTITIONS),build/b0/$(level)/views/$(level).lef $(CORNERS:%=build/b0/$(level)/views/$(level)_%.lib))

.PHONY: b0-manifest check-b0-unchanged check-b0-unchanged-case
b0-manifest: $(B0_PRODUCTS)
	sha256sum $^ > runs/b0_products.sha256

check-b0-unchanged: $(B0_PRODUCTS)
	sha256sum --check --strict --quiet runs/b0_products.sha256
	@echo "B0 unchanged: $(words $(B0_PRODUCTS)) files as signed off"

check-b0-unchanged-case:
	@mkdir -p build/checks
	@sed -E '1s/^0/1/;t;1s/^./0/' runs/b0_products.sha256 > build/checks/b0_products_bad.sha256
	@if sha256sum --check --strict --quiet build/checks/b0_products_bad.sha256 > build/checks/b0_unchanged_case.log 2>&1; then \
		echo "the B0 check passed a changed digest"; exit 1; fi
	@grep -q "FAILED" build/checks/b0_unchanged_case.log || { cat build/checks/b0_unchanged_case.log; exit 1; }
	@echo "B0 check case: $$(grep -c FAILED build/checks/b0_unchanged_case.log) file reported changed, as planted"

.PHONY: a1 a1-equiv
a1: $(foreach level,$(PARTITIONS),build/a1/$(level)/final.gds build/a1/$(level)/views/$(level).lef \
		$(CORNERS:%=build/a1/$(level)/views/$(level)_%.lib)) \
	build/a1/hje_top/final.def build/a1/hje_top/final.v build/a1/hje_top/final.gds
a1-equiv: $(PARTITIONS:%=%-a1-equiv)

# STEPPING B0
# B0 is a full-layer revision. Its RTL is A0's with the modules of b0/rtl in
# place of their A0 versions, and its bench is A1's, so the copy in
# build/b0/src takes A1's bench patch and no RTL patch.
B0_SRC := build/b0/src
B0_RTL := $(sort $(wildcard b0/rtl/*.sv))
B0_PATCHES := eco/a1/bench.patch
B0_INPUTS := $(B0_RTL) $(B0_PATCHES) $(shell find $(A1_COPIED) -type f | sort) scripts/stepping_design.py

$(B0_SRC)/design.json: $(call content,$(B0_INPUTS))
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r $(A1_COPIED) $(B0_SRC)/
	set -e; for patch in $(B0_PATCHES); do \
		patch -d $(B0_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; done
	cp $(B0_RTL) $(B0_SRC)/rtl/
	python3 scripts/stepping_design.py --folder $(B0_SRC) --copied rtl --copied tb \
		$(B0_SRC)/design.json $(B0_SRC)/designs/*.json
$(addprefix $(B0_SRC)/,$(filter-out design.json,$(shell find $(A1_COPIED) -type f))): $(B0_SRC)/design.json ;

.PHONY: b0-sources
b0-sources: $(B0_SRC)/design.json

# Every level is synthesized again from the copy, the top against the B0
# partitions' slow views.
define b0_level_rules
B0_SOURCES_$(1) := $$(SOURCES_$(1):%=$(B0_SRC)/%)

build/b0/$(1)/synth.sdc: build/b0/$(1)/synth.v ;
build/b0/$(1)/synth.v: $$(call content,$$(B0_SOURCES_$(1)) $$(DESIGN_$(1)) constraints/$(1).sdc \
		tools/synth.tcl tools/tools.mk $$(B0_VIEW_LIBS_$(1)))
	$$(call synthesize,$(1),build/b0/$(1),$$(B0_SOURCES_$(1)))
	cp constraints/$(1).sdc build/b0/$(1)/synth.sdc
	@python3 scripts/cells.py build/b0/$(1)/synth.v
endef
B0_VIEW_LIBS_hje_top := $(foreach partition,$(PARTITIONS),build/b0/$(partition)/views/$(partition)_slow.lib)
build/b0/hje_top/synth.v: VIEW_LIBS_hje_top = $(B0_VIEW_LIBS_hje_top)
$(foreach level,$(LEVELS),$(eval $(call b0_level_rules,$(level))))

.PHONY: b0 b0-synth
b0-synth: $(PARTITIONS:%=build/b0/%/synth.v)
b0: $(foreach level,$(PARTITIONS),build/b0/$(level)/final.gds build/b0/$(level)/views/$(level).lef \
		$(CORNERS:%=build/b0/$(level)/views/$(level)_%.lib)) \
	build/b0/hje_top/final.def build/b0/hje_top/final.v build/b0/hje_top/final.spef build/b0/hje_top/final.gds \
	$(foreach level,$(PARTITIONS),build/b0/$(level)/reports/memory_gates.rpt)

# C0 is held in the same way from its first signed-off build on.
C0_PRODUCTS := $(foreach level,$(LEVELS),$(addprefix build/c0/$(level)/,synth.v final.v final.def final.spef final.gds)) \
	$(foreach level,$(PARTITIONS),build/c0/$(level)/views/$(level).lef $(CORNERS:%=build/c0/$(level)/views/$(level)_%.lib))

.PHONY: c0-manifest check-c0-unchanged check-c0-unchanged-case
c0-manifest: $(C0_PRODUCTS)
	sha256sum $^ > runs/c0_products.sha256

check-c0-unchanged: $(C0_PRODUCTS)
	sha256sum --check --strict --quiet runs/c0_products.sha256
	@echo "C0 unchanged: $(words $(C0_PRODUCTS)) files as signed off"

check-c0-unchanged-case:
	@mkdir -p build/checks
	@sed -E '1s/^0/1/;t;1s/^./0/' runs/c0_products.sha256 > build/checks/c0_products_bad.sha256
	@if sha256sum --check --strict --quiet build/checks/c0_products_bad.sha256 > build/checks/c0_unchanged_case.log 2>&1; then \
		echo "the C0 check passed a changed digest"; exit 1; fi
	@grep -q "FAILED" build/checks/c0_unchanged_case.log || { cat build/checks/c0_unchanged_case.log; exit 1; }
	@echo "C0 check case: $$(grep -c FAILED build/checks/c0_unchanged_case.log) file reported changed, as planted"

# STEPPING C0
# C0 is B0's RTL in a smaller outline. The partitions take B0's netlists
# (flow/layout.mk), and the top is synthesized from B0's sources against the
# C0 partitions' slow views.
C0_VIEW_LIBS_hje_top := $(foreach partition,$(PARTITIONS),build/c0/$(partition)/views/$(partition)_slow.lib)
build/c0/hje_top/synth.sdc: build/c0/hje_top/synth.v ;
build/c0/hje_top/synth.v: VIEW_LIBS_hje_top = $(C0_VIEW_LIBS_hje_top)
build/c0/hje_top/synth.v: $(call content,$(B0_SOURCES_hje_top) $(DESIGN_hje_top) constraints/hje_top.sdc \
		tools/synth.tcl tools/tools.mk $(C0_VIEW_LIBS_hje_top))
	$(call synthesize,hje_top,build/c0/hje_top,$(B0_SOURCES_hje_top))
	cp constraints/hje_top.sdc build/c0/hje_top/synth.sdc
	@python3 scripts/cells.py build/c0/hje_top/synth.v

.PHONY: c0 c0-partitions
c0-partitions: $(foreach level,$(PARTITIONS),build/c0/$(level)/final.gds build/c0/$(level)/views/$(level).lef \
		$(CORNERS:%=build/c0/$(level)/views/$(level)_%.lib) build/c0/$(level)/reports/memory_gates.rpt \
		build/c0/$(level)/reports/port_clocks.rpt)
c0: c0-partitions build/c0/hje_top/final.def build/c0/hje_top/final.v build/c0/hje_top/final.spef \
	build/c0/hje_top/final.gds

# RESPINS A2 AND B1
# A2 and B1 are metal-only ECOs of the A1 and B0 tops (flow/layout.mk), each
# beside its stepping's partitions as signed off. Their products are held as
# the other steppings' are.
RESPIN_PRODUCTS_a2 := $(addprefix build/a2/hje_top/,final.v final.def final.spef final.gds scan/chains.txt \
	views/hje_top.lef $(CORNERS:%=views/hje_top_%.lib))
RESPIN_PRODUCTS_b1 := $(RESPIN_PRODUCTS_a2:build/a2/%=build/b1/%)

.PHONY: a2 b1
a2: $(RESPIN_PRODUCTS_a2)
b1: $(RESPIN_PRODUCTS_b1)

.PHONY: a2-manifest b1-manifest check-a2-unchanged check-b1-unchanged check-a2-unchanged-case check-b1-unchanged-case
a2-manifest: $(RESPIN_PRODUCTS_a2)
	sha256sum $^ > runs/a2_products.sha256
b1-manifest: $(RESPIN_PRODUCTS_b1)
	sha256sum $^ > runs/b1_products.sha256

check-a2-unchanged check-b1-unchanged: check-%-unchanged:
	sha256sum --check --strict --quiet runs/$*_products.sha256
	@echo "$* unchanged: $(words $(RESPIN_PRODUCTS_$*)) files as signed off"

check-a2-unchanged-case check-b1-unchanged-case: check-%-unchanged-case:
	@mkdir -p build/checks
	@sed -E '1s/^0/1/;t;1s/^./0/' runs/$*_products.sha256 > build/checks/$*_products_bad.sha256
	@if sha256sum --check --strict --quiet build/checks/$*_products_bad.sha256 > build/checks/$*_unchanged_case.log 2>&1; then \
		echo "the $* check passed a changed digest"; exit 1; fi
	@grep -q "FAILED" build/checks/$*_unchanged_case.log || { cat build/checks/$*_unchanged_case.log; exit 1; }
	@echo "$* check case: $$(grep -c FAILED build/checks/$*_unchanged_case.log) file reported changed, as planted"

# SIMULATION
SIM_SOURCES := $(wildcard model/macros/*.sv) $(SOURCES_hje_top) \
	$(call design-field,design.json,bench.files)
SIM_TOP := $(call design-field,design.json,bench.top)

.PHONY: sim
sim:
	@mkdir -p build/sim
	@python3 scripts/design_field.py design.json bench.plusargs > build/sim/runs.txt
	@test -s build/sim/runs.txt || { echo "design.json names no bench run"; exit 1; }
	@run=0; while read -r plusargs; do \
		run=$$((run + 1)); \
		echo "run $$run: $$plusargs"; \
		$(call simulate,$(SIM_TOP),$(SIM_SOURCES),$$plusargs,1,build/sim/run$$run.log); \
		tail -n 1 build/sim/run$$run.log; \
	done < build/sim/runs.txt

# B0 TESTS
# The B0 benches of the configurations' [[extra_bench]] entries, each run in
# the simulator on the assembled B0 sources, as sign-off's coverage and
# mutants run them. A run passes only if the simulator exits 0 and the bench's
# last word is BENCH PASS. The case swaps in a slice whose dropped flag is not
# sticky, and its drop_flag run must fail.
B0_TEST_CONFIGS := hje_slice_b0 hje_shuffle_b0 hje_top_b0
B0_TESTS := build/b0/tests

# $(call extra_bench_runs,CONFIG,FOLDER[,OPTIONS]): every run of CONFIG's
# extra benches, logged in FOLDER
define extra_bench_runs
@rm -rf $(2) && mkdir -p $(2)
@python3 scripts/extra_benches.py signoff/$(1).toml $(3) > $(2)/runs.tsv
@run=0; while IFS=$$'\t' read -r top files plusargs <&3; do \
	run=$$((run + 1)); \
	echo "$(1) run $$run: $$top $$plusargs"; \
	$(call simulate,$$top,$$files,$$plusargs,1,$(2)/run$$run.log); \
	if [ "$$(grep -v '^\s*$$' $(2)/run$$run.log | grep -c '^BENCH PASS$$')" != 1 ] \
			|| grep -q '^BENCH FAIL' $(2)/run$$run.log; then \
		tail -n 20 $(2)/run$$run.log; echo "$(1) run $$run did not pass"; exit 1; fi; \
done 3< $(2)/runs.tsv; \
test $$run -gt 0 || { echo "$(1): no extra bench run"; exit 1; }; \
echo "$(1): $$run of $$run extra bench runs passed"
endef

.PHONY: b0-tests b0-tests-case $(B0_TEST_CONFIGS:%=b0-tests-%)
b0-tests: $(B0_TEST_CONFIGS:%=b0-tests-%)
$(B0_TEST_CONFIGS:%=b0-tests-%): b0-tests-%: b0-sources
	$(call extra_bench_runs,$*,$(B0_TESTS)/$*)

b0-tests-case: b0-sources
	@mkdir -p $(B0_TESTS)
	@perl -0p -e 's/if \(clear\) begin\n(\s*)build_dropped <= 1.b0;/if (clear || !w_drop) begin\n$$1build_dropped <= 0;/' \
		$(B0_SRC)/rtl/hje_slice.sv > $(B0_TESTS)/hje_slice_not_sticky.sv
	@! cmp -s $(B0_SRC)/rtl/hje_slice.sv $(B0_TESTS)/hje_slice_not_sticky.sv \
		|| { echo "the case's change no longer applies to the slice"; exit 1; }
	@if $(MAKE) --no-print-directory b0-tests-case-run > $(B0_TESTS)/case.log 2>&1; then \
		cat $(B0_TESTS)/case.log; echo "the B0 tests passed a slice whose flag is not sticky"; exit 1; fi
	@grep -q "run [0-9]* did not pass" $(B0_TESTS)/case.log \
		|| { cat $(B0_TESTS)/case.log; echo "the B0 test case failed for another reason"; exit 1; }
	@echo "B0 test case: $$(grep 'did not pass' $(B0_TESTS)/case.log), as it must"

.PHONY: b0-tests-case-run
b0-tests-case-run:
	$(call extra_bench_runs,hje_slice_b0,$(B0_TESTS)/case,--replace $(B0_SRC)/rtl/hje_slice.sv=$(B0_TESTS)/hje_slice_not_sticky.sv)

# PORT TESTS
# The port bench of the top configurations, every run in the simulator on
# the current sources. The bench stands in the included common file, so
# every stepping's sign-off runs it too.
PORT_TESTS := build/port_tests
PORT_BENCH := --includes --top hje_port_tb

.PHONY: port-tests
port-tests:
	$(call extra_bench_runs,hje_top,$(PORT_TESTS)/runs,$(PORT_BENCH))

# Each case undoes the mend of one fault in a copy of its RTL file, and
# every run of the matching test must end in BENCH FAIL on it. The
# simulator's exit code is left aside, since a failing run exits 1, and a run
# that does not build, crashes or hangs prints no verdict and fails the case.
PORT_CASES := reset_run header_error_full ingress_rate dropped_access early_drop
PORT_FILE_reset_run := rtl/hje_shuffle_rx.sv
PORT_UNDO_reset_run := s/assign tail_reset = run_tail & kind_reset & crc16_ok;/assign tail_reset = 1'b0;/
PORT_FILE_header_error_full := rtl/hje_shuffle_rx.sv
PORT_UNDO_header_error_full := s/assign header_error = head_valid & at_header/assign header_error = pop & at_header/
PORT_FILE_ingress_rate := rtl/hje_shuffle_enqueue.sv
PORT_UNDO_ingress_rate := s/ == 5'd31 && used\[q\] == 3'd3;/ == 5'd31;/
PORT_FILE_dropped_access := rtl/hje_top_regport.sv
PORT_UNDO_dropped_access := s/assign abandon = dropped \|\| !reg_req;/assign abandon = 1'b0;/
PORT_FILE_early_drop := rtl/hje_top_regport.sv
PORT_UNDO_early_drop := s/assign start = !port_rst && !busy && request && reg_req;/assign start = !port_rst && !busy && request;/

define port_case
.PHONY: port-tests-case-$(1)
port-tests-case-$(1):
	@rm -rf $(PORT_TESTS)/case/$(1) && mkdir -p $(PORT_TESTS)/case/$(1)
	@perl -p -e "$(PORT_UNDO_$(1))" $(PORT_FILE_$(1)) > $(PORT_TESTS)/case/$(1)/$(notdir $(PORT_FILE_$(1)))
	@! cmp -s $(PORT_FILE_$(1)) $(PORT_TESTS)/case/$(1)/$(notdir $(PORT_FILE_$(1))) \
		|| { echo "$(1): the change no longer applies to $(PORT_FILE_$(1))"; exit 1; }
	@python3 scripts/extra_benches.py signoff/hje_top.toml $(PORT_BENCH) --run test=$(1) \
		--replace $(PORT_FILE_$(1))=$(PORT_TESTS)/case/$(1)/$(notdir $(PORT_FILE_$(1))) > $(PORT_TESTS)/case/$(1)/runs.tsv
	@run=0; while IFS=$$$$'\t' read -r top files plusargs <&3; do \
		run=$$$$((run + 1)); \
		log=$(PORT_TESTS)/case/$(1)/run$$$$run.log; \
		( $(call simulate,$$$$top,$$$$files,$$$$plusargs,1,$$$$log) ) > /dev/null || true; \
		if [ "$$$$(grep -c '^BENCH FAIL$$$$' $$$$log)" != 1 ] || grep -q '^BENCH PASS' $$$$log; then \
			tail -n 20 $$$$log; echo "$(1) run $$$$run ($$$$plusargs) did not end in BENCH FAIL on the RTL before its mend"; exit 1; fi; \
		echo "$(1) run $$$$run failed as it must: $$$$(grep -m 1 'BENCH ERROR' $$$$log | sed 's/^.*BENCH ERROR: //')"; \
	done 3< $(PORT_TESTS)/case/$(1)/runs.tsv
endef
$(foreach case,$(PORT_CASES),$(eval $(call port_case,$(case))))

.PHONY: port-tests-case
port-tests-case: $(PORT_CASES:%=port-tests-case-%)

# MODEL
.PHONY: model
model:
	$(MAKE) -C model/murphi

# SIGN-OFF
# Every stepping is built to GDS and views first. The partitions' eight runs
# go side by side, four at a time, each with its own log, and then the six
# tops three at a time at five threads, because a top reads its partitions'
# views and sign-off reports and two took 28 GB together at their peak.
SIGNOFF_CHECKS += check-slvt check-a0-unchanged check-a0-unchanged-case check-a1-unchanged check-a1-unchanged-case \
	check-b0-unchanged check-b0-unchanged-case check-c0-unchanged check-c0-unchanged-case \
	check-a2-unchanged check-a2-unchanged-case check-b1-unchanged check-b1-unchanged-case
include scripts/checks/checks.mk

SIGNOFF_TOP_THREADS ?= 5
PARTITION_CONFIGS := $(PARTITIONS) $(PARTITIONS:%=%_a1) $(PARTITIONS:%=%_b0) $(PARTITIONS:%=%_c0)
TOP_CONFIGS := hje_top hje_top_a1 hje_top_a2 hje_top_b0 hje_top_b1 hje_top_c0

.PHONY: signoff checks check-slvt $(PARTITION_CONFIGS:%=signoff-%) $(TOP_CONFIGS:%=signoff-%)
signoff:
	$(MAKE) $(foreach partition,$(PARTITIONS),$(partition)-final $(partition)-views)
	$(MAKE) hje_top-final build/hje_top/floorplan.png
	$(MAKE) a1 views
	$(MAKE) b0 build/b0/hje_top/floorplan.png
	$(MAKE) c0 build/c0/hje_top/floorplan.png build/c0/hje_top/congestion.png
	$(MAKE) a2 b1 build/a2/hje_top/floorplan.png build/b1/hje_top/floorplan.png
	scripts/steps.sh \
		"$(MAKE) --no-print-directory -j 4 $(PARTITION_CONFIGS:%=signoff-%)" \
		"$(MAKE) --no-print-directory -k -j 3 $(TOP_CONFIGS:%=signoff-%)" \
		"$(MAKE) checks"

# SIGNOFF_OPTIONS=--record renews runs/signoff.csv, after a change that
# moves the main figures.
SIGNOFF_OPTIONS ?=

$(PARTITION_CONFIGS:%=signoff-%): signoff-%:
	@mkdir -p build/logs
	@signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_OPTIONS) > build/logs/signoff_$*.log 2>&1; status=$$?; \
		grep -h "^\(FAIL\|OPEN\|ERROR\|SIGNOFF\)" build/logs/signoff_$*.log; exit $$status

$(TOP_CONFIGS:%=signoff-%): signoff-%:
	@mkdir -p build/logs
	@signoff run signoff/$*.toml -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_OPTIONS) > build/logs/signoff_$*.log 2>&1; status=$$?; \
		grep -h "^\(FAIL\|OPEN\|ERROR\|SIGNOFF\)" build/logs/signoff_$*.log; exit $$status

checks: $(SIGNOFF_CHECKS)

check-slvt: $(LEVELS:%=build/%/final.v)
	python3 scripts/cells.py --slvt-limit 32 $^

# CI
# The flow stops at placement for the main partition. The other levels are
# held to their constraints on the synthesized netlist. Every level's bench
# runs with coverage and mutants, the A1 and B0 benches with coverage at the
# top, each on its own copy of the sources, B0's own benches at every level,
# and the port and rate benches with their cases.
CI_LEVEL := hje_slice
CI_OUT := build/ci

# Each step is a target of its own, run by make -j with its own log in
# build/ci/logs, and passes or fails as it would alone. Thread counts are
# fixed per step, so that about 14 run at once. The top's mutant proofs are
# the longest path and get six. A bench build is held up by one large
# compile whatever it is given, so the A1 and B0 bench runs take one each.
CI_THREADS_hje_top := 6
CI_THREADS_hje_slice := 2
CI_THREADS_hje_shuffle := 2
CI_THREADS_hje_top_a1 := 1
CI_THREADS_hje_top_b0 := 1
CI_EARLY_THREADS := 2

CI_STEPS := $(LEVELS:%=function-%) a1-sources function-hje_top_a1 b0-sources function-hje_top_b0 \
	b0-tests b0-tests-case synth slvt place equiv $(LEVELS:%=early-%) $(LAYOUT_CI_CHECKS) project-cases build-rate \
	port-tests port-tests-case

# STEP COMMANDS
$(foreach level,$(LEVELS),$(eval CI_STEP_function-$(level) = signoff run signoff/$(level).toml \
	--only lock,design,bench,coverage,mutants -j $(CI_THREADS_$(level)) --out $(CI_OUT)/$(level).function))
$(foreach stepping,a1 b0,$(eval CI_STEP_function-hje_top_$(stepping) = signoff run signoff/hje_top_$(stepping).toml \
	--only lock,design,bench,coverage -j $(CI_THREADS_hje_top_$(stepping)) --out $(CI_OUT)/hje_top_$(stepping).function))
CI_STEP_a1-sources = $(MAKE) a1-sources
CI_STEP_b0-sources = $(MAKE) b0-sources
CI_STEP_b0-tests = $(MAKE) --no-print-directory b0-tests
CI_STEP_b0-tests-case = $(MAKE) --no-print-directory b0-tests-case
CI_STEP_synth = $(MAKE) synth
CI_STEP_slvt = python3 scripts/cells.py --slvt-limit 32 $(LEVELS:%=build/%/synth.v)
CI_STEP_place = $(MAKE) $(CI_LEVEL)-place
CI_STEP_equiv = $(MAKE) $(CI_LEVEL)-equiv
CI_STEP_early-$(CI_LEVEL) = signoff run signoff/$(CI_LEVEL).toml --early build/$(CI_LEVEL)/3_place.def \
	-j $(CI_EARLY_THREADS) --out $(CI_OUT)/$(CI_LEVEL).early
$(foreach level,$(filter-out $(CI_LEVEL),$(LEVELS)),$(eval CI_STEP_early-$(level) = signoff run signoff/$(level).toml \
	--early build/$(level)/synth.v -j $(CI_EARLY_THREADS) --out $(CI_OUT)/$(level).early))
$(foreach check,$(LAYOUT_CI_CHECKS),$(eval CI_STEP_$(check) = $(MAKE) $(check)))
CI_STEP_project-cases = $(MAKE) --no-print-directory project-cases
CI_STEP_build-rate = $(MAKE) --no-print-directory check-build-rate
CI_STEP_port-tests = $(MAKE) --no-print-directory port-tests
CI_STEP_port-tests-case = $(MAKE) --no-print-directory port-tests-case

# STEP ORDER
# What a step reads from another
ci-function-hje_top_a1: ci-a1-sources
ci-function-hje_top_b0 ci-b0-tests ci-b0-tests-case: ci-b0-sources
ci-slvt ci-place $(foreach level,$(filter-out $(CI_LEVEL),$(LEVELS)),ci-early-$(level)): ci-synth
ci-equiv ci-early-$(CI_LEVEL) ci-check-layout-$(CI_LEVEL): ci-place

# $(call ci_lane,STEPS): each step after the one before it
ci_lane = $(if $(word 2,$(1)),$(eval ci-$(word 2,$(1)): ci-$(firstword $(1)))$(call ci_lane,$(wordlist 2,$(words $(1)),$(1))))

# The steps that call make go one at a time in their old order. Their makes
# share the content stamps in build/hash, and a stamp written by two of them
# at once can fail a step or start a rebuild under a running check.
$(call ci_lane,a1-sources b0-sources synth place equiv $(LAYOUT_CI_CHECKS) b0-tests b0-tests-case project-cases \
	build-rate port-tests port-tests-case)

# The early runs also go one at a time, to keep within the threads.
$(call ci_lane,early-hje_shuffle early-hje_top early-$(CI_LEVEL))

.PHONY: ci ci-steps $(CI_STEPS:%=ci-%)
ci:
	@rm -rf $(CI_OUT)/logs $(CI_OUT)/status
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) --output-sync=target ci-steps || true
	@passed=$$(grep -l '^passed' $(CI_OUT)/status/* 2>/dev/null | wc -l); \
		echo "$$passed passed, $$(($(words $(CI_STEPS)) - passed)) failed"; \
		[ "$$passed" -eq $(words $(CI_STEPS)) ]

ci-steps: $(CI_STEPS:%=ci-%)

$(CI_STEPS:%=ci-%): ci-%:
	@scripts/ci_step.sh $(CI_OUT) $* "$(CI_STEP_$*)"

# RUN RECORDS
# Synthesis adds its own rows to runs/runs.csv, the layout stages theirs, and
# runs/README.rst carries the table written from that file.
.PHONY: runs-table $(LEVELS:%=record-synth-%)
runs-table:
	python3 scripts/runs_table.py runs/runs.csv runs/README.rst

$(LEVELS:%=record-synth-%): record-synth-%: build/%/synth.v
	python3 scripts/synth_row.py $* build/$*/synth_results.txt build/$*/synth_cells.txt runs/runs.csv

# CLEAN
.PHONY: clean
clean:
	rm -rf $(LEVELS:%=build/%) build/hash build/handoff build/sim build/ci
