# LAYOUT
PNR ?= openroad
THREADS ?= 4
# Layouts repeat exactly only at a fixed thread count, so each level's is
# pinned, whatever THREADS the sign-off runs take.
LAYOUT_THREADS_hje_slice := 4
LAYOUT_THREADS_hje_shuffle := 4
LAYOUT_THREADS_hje_top := 8
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_HOOKS ?= $(wildcard tools/layout_hooks.tcl)
LAYOUT_PYTHON ?= python3
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_PARTITIONS := hje_slice hje_shuffle
LAYOUT_LEVELS := $(LAYOUT_PARTITIONS) hje_top
LAYOUT_CORNERS := slow typical fast

LAYOUT_TECH_LEF := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef
LAYOUT_CELL_LEFS := $(foreach vt,L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_CELL_GDS := $(foreach vt,L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_MACROS_hje_slice := fakeram_256x128 fakeram7_128x64
LAYOUT_MACROS_hje_shuffle := fakeregfile_64x64 fakeregfile_128x64
LAYOUT_MACROS_hje_top :=
LAYOUT_BLOCKS_hje_top := $(LAYOUT_PARTITIONS)

# $(call layout_stage,SCRIPT,LOG,ENVIRONMENT[,LEVEL[,FOLDER]]): one stage of a
# level, logged; the level is the pattern stem unless given, and the folder
# is the level's own unless a stepping names another
define layout_stage
@mkdir -p $(or $(5),build/$(or $(4),$*))/logs
@echo "layout of $(or $(4),$*): $(2)$(if $(5), in $(5))"
@LEVEL=$(or $(4),$*) BUILD_DIR=$(or $(5),build/$(or $(4),$*)) \
	THREADS=$(or $(LAYOUT_THREADS_$(or $(4),$*)),$(THREADS)) LAYOUT_HOOKS=$(LAYOUT_HOOKS) PYTHON=$(LAYOUT_PYTHON) $(3) \
	$(PNR) -exit flow/$(1).tcl > $(or $(5),build/$(or $(4),$*))/logs/$(2).log 2>&1 \
	|| { tail -n 30 $(or $(5),build/$(or $(4),$*))/logs/$(2).log; exit 1; }
@grep -h "^STAGE" $(or $(5),build/$(or $(4),$*))/logs/$(2).log || true
endef

LAYOUT_COMMON := flow/common.tcl flow/platform.tcl

# STAGES
# Every stage depends on the content stamps of its inputs (build/hash), so
# that a stage whose inputs were rewritten with the same bytes is not redone.
# The stamps of the stages' own outputs have rules of their own, because
# make uses one pattern rule only once in a chain, and the stages form one.
LAYOUT_PRODUCTS := $(foreach level,$(LAYOUT_LEVELS),$(addprefix build/$(level)/,synth.v synth.sdc \
	2_floorplan.odb 3_1_place_global.odb 3_place.odb 4_cts.odb 5_route.odb 5_2_eco.odb 6_final.odb \
	final.def final.spef final.gds)) \
	$(foreach level,$(LAYOUT_PARTITIONS),build/$(level)/views/$(level).lef \
		$(LAYOUT_CORNERS:%=build/$(level)/views/$(level)_%.lib))
$(addprefix build/hash/,$(LAYOUT_PRODUCTS)): build/hash/%: % FORCE
	$(stamp_content)

build/%/2_floorplan.odb: $(call content,build/%/synth.v build/%/synth.sdc \
		flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(wildcard flow/pdn_*.tcl) \
		flow/settings/%.tcl $(LAYOUT_COMMON))
	$(call layout_stage,$(or $(LAYOUT_FLOORPLAN_$*),floorplan),2_floorplan)

# The top's floorplan is built around the partitions' outlines by a script
# of its own.
LAYOUT_FLOORPLAN_hje_top := top_floorplan
build/hje_top/2_floorplan.odb: $(call content,flow/top_floorplan.tcl \
	flow/top_pdn.tcl flow/top_channels.py)

build/%/3_1_place_global.odb: \
		$(call content,build/%/2_floorplan.odb build/%/synth.sdc flow/global_place.tcl flow/spares.tcl flow/spares.py \
		flow/scan.tcl flow/scan_chains.py flow/settings/%.tcl $(LAYOUT_COMMON))
	$(call layout_stage,global_place,3_1_place_global)

build/%/3_place.odb: $(call content,build/%/3_1_place_global.odb build/%/synth.sdc flow/place.tcl \
		flow/settings/%.tcl $(LAYOUT_COMMON))
	$(call layout_stage,place,3_place)

build/%/4_cts.odb: $(call content,build/%/3_place.odb build/%/synth.sdc flow/cts.tcl flow/settings/%.tcl \
		$(LAYOUT_COMMON))
	$(call layout_stage,cts,4_cts)

build/%/5_route.odb: $(call content,build/%/4_cts.odb build/%/synth.sdc flow/route.tcl flow/settings/%.tcl \
		$(LAYOUT_COMMON))
	$(call layout_stage,route,5_route)

# ECO on the routed database, for a level whose settings give ECO margins
build/%/5_2_eco.odb: $(call content,build/%/5_route.odb build/%/synth.sdc flow/eco.tcl flow/settings/%.tcl \
		$(LAYOUT_COMMON))
	$(call layout_stage,eco,5_2_eco,CORNERS="slow typical fast")

build/hje_top/6_final.odb: $(call content,build/hje_top/5_2_eco.odb build/hje_top/synth.sdc flow/final.tcl \
		flow/settings/hje_top.tcl $(LAYOUT_COMMON))
	$(call layout_stage,final,6_final,,hje_top)

build/%/6_final.odb: $(call content,build/%/5_route.odb build/%/synth.sdc \
		flow/final.tcl flow/settings/%.tcl $(LAYOUT_COMMON))
	$(call layout_stage,final,6_final)

# A stage writes its database first and its DEF, netlist and parasitics
# after it, so these stand for the database. (With all of them as targets of
# one pattern rule, make ran the stage again whenever a goal named two of
# them, new as they were.)
build/%/2_floorplan.def: build/%/2_floorplan.odb ;
build/%/3_1_place_global.def build/%/3_1_place_global.v: build/%/3_1_place_global.odb ;
build/%/3_place.def: build/%/3_place.odb ;
build/%/final.def build/%/final.v build/%/final.spef: build/%/6_final.odb ;
# Global placement writes the scan chain list (C0's tree stage writes it
# again).
build/%/scan/chains.txt: build/%/3_1_place_global.odb ;

# GDS
# Cells come from the kit's GDS and each partition from its own; the memories
# have no layout and stay empty cells.
build/%/final.gds: $(call content,build/%/final.def flow/gds.py)
	$(GDS_PYTHON) -c "import klayout.db" || { echo "no klayout module in $(GDS_PYTHON)"; exit 1; }
	$(GDS_PYTHON) flow/gds.py --def build/$*/final.def --top $* --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
		--lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) \
			$(LAYOUT_MACROS_$*:%=$(LAYOUT_PLATFORM)/lef/%.lef) \
			$(foreach block,$(LAYOUT_BLOCKS_$*),build/$(block)/views/$(block).lef) \
		--gds $(LAYOUT_CELL_GDS) $(foreach block,$(LAYOUT_BLOCKS_$*),build/$(block)/final.gds) \
		--allow-empty 'fake(ram|regfile).*' --output $@ > build/$*/logs/gds.log 2>&1 \
		|| { tail -n 20 build/$*/logs/gds.log; exit 1; }

# VIEWS AND PICTURES
# Each corner's timing view is written in a session that holds that corner
# alone, so that no view takes another corner's delays.
define layout_views
build/$(1)/views/$(1)_early.lef: $$(call content,build/$(1)/3_place.odb flow/early_view.tcl)
	$$(call layout_stage,early_view,early_view,,$(1))
build/$(1)/views/$(1)_slow.lib: $$(call content,build/$(1)/6_final.odb build/$(1)/final.spef flow/views.tcl)
	$$(call layout_stage,views,views_slow,CORNERS=slow,$(1))
build/$(1)/views/$(1).lef: build/$(1)/views/$(1)_slow.lib ;
build/$(1)/views/$(1)_typical.lib: $$(call content,build/$(1)/6_final.odb build/$(1)/final.spef flow/views.tcl)
	$$(call layout_stage,views,views_typical,CORNERS=typical,$(1))
build/$(1)/views/$(1)_fast.lib: $$(call content,build/$(1)/6_final.odb build/$(1)/final.spef flow/views.tcl)
	$$(call layout_stage,views,views_fast,CORNERS=fast,$(1))
endef
$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call layout_views,$(level))))

.PHONY: $(LAYOUT_PARTITIONS:%=%-early-view)
$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(level)-early-view: build/$(level)/views/$(level)_early.lef))

$(foreach block,$(LAYOUT_BLOCKS_hje_top), \
	$(eval build/hje_top/2_floorplan.odb: $(call content,build/$(block)/views/$(block).lef \
		$(LAYOUT_CORNERS:%=build/$(block)/views/$(block)_%.lib))) \
	$(eval build/hje_top/final.gds: $(call content,build/$(block)/final.gds)))

build/%/layout.png: build/%/final.def flow/picture.tcl
	LEVEL=$* LAYOUT_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > build/$*/logs/picture.log 2>&1 \
		|| { tail -n 20 build/$*/logs/picture.log; exit 1; }

# The routed top as a floorplan, with the partitions' memories and labels.
FLOORPLAN_PICTURE_LEFS = $(LAYOUT_CELL_LEFS) \
	$(foreach level,$(LAYOUT_PARTITIONS),$(LAYOUT_MACROS_$(level):%=$(LAYOUT_PLATFORM)/lef/%.lef) \
		build/$(level)/views/$(level).lef)
build/hje_top/floorplan.png: build/hje_top/final.def $(LAYOUT_PARTITIONS:%=build/%/final.def) \
		flow/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/floorplan_picture.py --def $< --lef $(FLOORPLAN_PICTURE_LEFS) \
		$(foreach level,$(LAYOUT_PARTITIONS),--partition-def $(level) build/$(level)/final.def) --output $@

# STEPPING A1
# Each partition that A1 changes starts from its signed-off A0 database,
# whose spare cells the level's change script in eco/a1 rewires. The top's
# own layout does not change: its A1 GDS and views take the A1 partitions.
A1_LEVEL_DIR := build/a1
A1_CHANGED := $(LAYOUT_PARTITIONS)

define a1_layout
build/a1/$(1)/6_final.odb: $$(call content,build/$(1)/6_final.odb build/a1/$(1)/synth.v build/a1/$(1)/synth.sdc \
		flow/functional_eco.tcl eco/a1/$(1).tcl flow/settings/$(1).tcl $$(LAYOUT_COMMON))
	$$(call layout_stage,functional_eco,6_final,ECO_START=build/$(1)/6_final.odb ECO_CHANGE=eco/a1/$(1).tcl \
		CORNERS="slow fast",$(1),build/a1/$(1))
build/a1/$(1)/final.def build/a1/$(1)/final.v build/a1/$(1)/final.spef: build/a1/$(1)/6_final.odb ;

build/a1/$(1)/final.gds: $$(call content,build/a1/$(1)/final.def flow/gds.py)
	$$(GDS_PYTHON) flow/gds.py --def build/a1/$(1)/final.def --top $(1) --tech $$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
		--lef $$(LAYOUT_TECH_LEF) $$(LAYOUT_CELL_LEFS) $$(LAYOUT_MACROS_$(1):%=$$(LAYOUT_PLATFORM)/lef/%.lef) \
		--gds $$(LAYOUT_CELL_GDS) --allow-empty 'fake(ram|regfile).*' --output $$@ > build/a1/$(1)/logs/gds.log 2>&1 \
		|| { tail -n 20 build/a1/$(1)/logs/gds.log; exit 1; }

build/a1/$(1)/views/$(1)_slow.lib: $$(call content,build/a1/$(1)/6_final.odb build/a1/$(1)/final.spef flow/views.tcl)
	$$(call layout_stage,views,views_slow,CORNERS=slow,$(1),build/a1/$(1))
build/a1/$(1)/views/$(1).lef: build/a1/$(1)/views/$(1)_slow.lib ;
build/a1/$(1)/views/$(1)_typical.lib: $$(call content,build/a1/$(1)/6_final.odb build/a1/$(1)/final.spef flow/views.tcl)
	$$(call layout_stage,views,views_typical,CORNERS=typical,$(1),build/a1/$(1))
build/a1/$(1)/views/$(1)_fast.lib: $$(call content,build/a1/$(1)/6_final.odb build/a1/$(1)/final.spef flow/views.tcl)
	$$(call layout_stage,views,views_fast,CORNERS=fast,$(1),build/a1/$(1))
endef
$(foreach level,$(A1_CHANGED),$(eval $(call a1_layout,$(level))))

A1_LAYOUT_PRODUCTS := $(foreach level,$(A1_CHANGED),$(addprefix build/a1/$(level)/,synth.v synth.sdc \
	6_final.odb final.def final.spef final.gds views/$(level).lef $(LAYOUT_CORNERS:%=views/$(level)_%.lib)))
$(addprefix build/hash/,$(A1_LAYOUT_PRODUCTS)): build/hash/%: % FORCE
	$(stamp_content)

build/a1/hje_top/final.gds: $(call content,build/a1/hje_top/final.def flow/gds.py \
		$(foreach block,$(LAYOUT_BLOCKS_hje_top),build/a1/$(block)/final.gds build/a1/$(block)/views/$(block).lef))
	@mkdir -p build/a1/hje_top/logs
	$(GDS_PYTHON) flow/gds.py --def build/a1/hje_top/final.def --top hje_top --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
		--lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) \
			$(foreach block,$(LAYOUT_BLOCKS_hje_top),build/a1/$(block)/views/$(block).lef) \
		--gds $(LAYOUT_CELL_GDS) $(foreach block,$(LAYOUT_BLOCKS_hje_top),build/a1/$(block)/final.gds) \
		--allow-empty 'fake(ram|regfile).*' --output $@ > build/a1/hje_top/logs/gds.log 2>&1 \
		|| { tail -n 20 build/a1/hje_top/logs/gds.log; exit 1; }

# The top's A1 database is A0's, and its timing views are written against
# the A1 partitions' views, one corner a session.
A1_TOP_COPIES := 6_final.odb final.def final.v final.spef synth.sdc
$(A1_TOP_COPIES:%=build/a1/hje_top/%): build/a1/hje_top/%: build/hje_top/%
	@mkdir -p $(@D)
	cp $< $@
# Their stamps need a rule of their own: otherwise the stamp of final.def or
# final.spef matches build/%/final.def, whose stem is shorter than that of
# build/hash/%, and make takes that rule, which writes no stamp, so that the
# GDS and views that read them were made again on every call.
$(A1_TOP_COPIES:%=build/hash/build/a1/hje_top/%): build/hash/%: % FORCE
	$(stamp_content)

define a1_top_view
build/a1/hje_top/views/hje_top_$(1).lib: $$(call content,build/a1/hje_top/6_final.odb build/a1/hje_top/final.spef build/a1/hje_top/synth.sdc \
		flow/views.tcl flow/stepping_views.tcl $$(foreach block,$$(LAYOUT_BLOCKS_hje_top),build/a1/$$(block)/views/$$(block)_$(1).lib))
	$$(call layout_stage,stepping_views,views_$(1),CORNERS=$(1) PARTITION_VIEWS=build/a1/%s/views,hje_top,build/a1/hje_top)
endef
$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call a1_top_view,$(corner))))
build/a1/hje_top/views/hje_top.lef: build/a1/hje_top/views/hje_top_slow.lib ;

# HAND-OFF CONSTRAINTS
# One file a mode, written from the routed top with its budgets resolved.
HANDOFF_MODES := func shift
define handoff_sdc
$(1)/sdc/hje_top_$(2).sdc: $$(call content,$(1)/6_final.odb $(1)/final.spef $(1)/synth.sdc flow/handoff_sdc.tcl)
	$$(call layout_stage,handoff_sdc,sdc_$(2),CORNERS=slow HANDOFF_MODE=$(2),hje_top,$(1))
endef
$(foreach folder,build/hje_top build/a1/hje_top,$(foreach mode,$(HANDOFF_MODES), \
	$(eval $(call handoff_sdc,$(folder),$(mode)))))

# CHECKS
# The placed design against the floorplan and scan targets, and once against
# a small partition and a small top that break them, both of which must fail.
.PHONY: $(LAYOUT_LEVELS:%=check-layout-%) check-layout-case
$(LAYOUT_LEVELS:%=check-layout-%): check-layout-%: build/%/2_floorplan.def build/%/3_place.def
	$(LAYOUT_PYTHON) flow/check_targets.py --settings flow/settings/$*.tcl \
		--floorplan build/$*/2_floorplan.def --placed build/$*/3_place.def \
		$(if $(wildcard build/$*/final.def),--routed build/$*/final.def) \
		--lef $(LAYOUT_CELL_LEFS) $(LAYOUT_MACROS_$*:%=$(LAYOUT_PLATFORM)/lef/%.lef) \
			$(foreach block,$(LAYOUT_BLOCKS_$*),build/$(block)/views/$(block).lef)

check-layout-case:
	@mkdir -p build
	@$(LAYOUT_PYTHON) flow/check_targets.py --settings tests/cases/layout_targets/settings.tcl \
		--floorplan tests/cases/layout_targets/floorplan.def \
		--placed tests/cases/layout_targets/placed.def \
		--lef $(LAYOUT_CELL_LEFS) $(LAYOUT_PLATFORM)/lef/fakeram7_128x64.lef \
		> build/check-layout-case.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^[1-9][0-9]* faults$$" build/check-layout-case.log; then \
		cat build/check-layout-case.log; \
		echo "the layout check did not find the faults of its case"; exit 1; \
	fi; \
	tail -n 1 build/check-layout-case.log | sed 's/^/layout check case: /'
	@$(LAYOUT_PYTHON) flow/check_targets.py --settings tests/cases/layout_targets/top_settings.tcl \
		--floorplan tests/cases/layout_targets/top_placed.def \
		--placed tests/cases/layout_targets/top_placed.def \
		--lef tests/cases/layout_targets/top_block.lef \
		> build/check-layout-top-case.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL notch" build/check-layout-top-case.log \
			|| ! grep -q "^FAIL channels" build/check-layout-top-case.log; then \
		cat build/check-layout-top-case.log; \
		echo "the layout check did not find the notch and channel faults of its top case"; exit 1; \
	fi; \
	tail -n 1 build/check-layout-top-case.log | sed 's/^/layout check top case: /'

LAYOUT_CI_CHECKS := check-layout-hje_slice check-layout-case

# RUN RECORDS
.PHONY: $(LAYOUT_LEVELS:%=record-%)
$(LAYOUT_LEVELS:%=record-%): record-%:
	$(LAYOUT_PYTHON) flow/run_record.py $* build/$*/reports runs/runs.csv $(RECORD_STAGE)

.PHONY: $(A1_CHANGED:%=record-a1-%)
$(A1_CHANGED:%=record-a1-%): record-a1-%:
	$(LAYOUT_PYTHON) flow/run_record.py $*_a1 build/a1/$*/reports runs/runs.csv functional_eco

# STEPPING B0
# B0 is laid out anew in build/b0 from its own netlists, on A0's floorplan
# scripts and settings. Each level runs as LEVEL_b0, whose settings file
# takes A0's and changes only what B0 needs.
B0_LEVEL_DIR := build/b0
LAYOUT_THREADS_hje_slice_b0 := 4
LAYOUT_THREADS_hje_shuffle_b0 := 4
LAYOUT_THREADS_hje_top_b0 := 8

B0_LAYOUT_PRODUCTS := $(foreach level,$(LAYOUT_LEVELS),$(addprefix build/b0/$(level)/,synth.v synth.sdc \
	2_floorplan.odb 3_1_place_global.odb 3_place.odb 4_cts.odb 5_route.odb 5_2_eco.odb 6_final.odb \
	final.def final.spef final.gds views/$(level).lef $(LAYOUT_CORNERS:%=views/$(level)_%.lib))) \
	$(LAYOUT_LEVELS:%=build/%/2_floorplan.def)
$(addprefix build/hash/,$(B0_LAYOUT_PRODUCTS)): build/hash/%: % FORCE
	$(stamp_content)

# $(call b0_stages,LEVEL,FLOORPLAN SCRIPTS,LAST ROUTED STAGE): the stages of
# one level up to its final database
define b0_stages
# Every stage reads the level's constraints, so they count as its settings.
B0_SETTINGS_$(1) := flow/settings/$(1).tcl flow/settings/$(1)_b0.tcl build/b0/$(1)/synth.sdc $$(LAYOUT_COMMON)

# The pins are put back where A0's floorplan has them.
build/b0/$(1)/2_floorplan.odb: $$(call content,build/b0/$(1)/synth.v build/b0/$(1)/synth.sdc $(2) \
		flow/hold_pins.tcl build/$(1)/2_floorplan.def $$(B0_SETTINGS_$(1)))
	$$(call layout_stage,$$(or $$(LAYOUT_FLOORPLAN_$(1)),floorplan),2_floorplan,,$(1)_b0,build/b0/$(1))
	$$(call layout_stage,hold_pins,2_floorplan_pins,,$(1)_b0,build/b0/$(1))

build/b0/$(1)/3_1_place_global.odb: $$(call content,build/b0/$(1)/2_floorplan.odb flow/global_place.tcl \
		flow/spares.tcl flow/spares.py flow/scan.tcl flow/scan_chains.py $$(B0_SETTINGS_$(1)))
	$$(call layout_stage,global_place,3_1_place_global,,$(1)_b0,build/b0/$(1))

build/b0/$(1)/3_place.odb: $$(call content,build/b0/$(1)/3_1_place_global.odb flow/place.tcl $$(B0_SETTINGS_$(1)))
	$$(call layout_stage,place,3_place,,$(1)_b0,build/b0/$(1))

build/b0/$(1)/4_cts.odb: $$(call content,build/b0/$(1)/3_place.odb flow/cts.tcl $$(B0_SETTINGS_$(1)))
	$$(call layout_stage,cts,4_cts,,$(1)_b0,build/b0/$(1))

build/b0/$(1)/5_route.odb: $$(call content,build/b0/$(1)/4_cts.odb flow/route.tcl $$(B0_SETTINGS_$(1)))
	$$(call layout_stage,route,5_route,,$(1)_b0,build/b0/$(1))

build/b0/$(1)/5_2_eco.odb: $$(call content,build/b0/$(1)/5_route.odb flow/eco.tcl $$(B0_SETTINGS_$(1)))
	$$(call layout_stage,eco,5_2_eco,CORNERS="slow typical fast",$(1)_b0,build/b0/$(1))

build/b0/$(1)/6_final.odb: $$(call content,build/b0/$(1)/$(3).odb flow/final.tcl $$(B0_SETTINGS_$(1)))
	$$(call layout_stage,final,6_final,,$(1)_b0,build/b0/$(1))

build/b0/$(1)/2_floorplan.def: build/b0/$(1)/2_floorplan.odb ;
build/b0/$(1)/3_1_place_global.def build/b0/$(1)/3_1_place_global.v: build/b0/$(1)/3_1_place_global.odb ;
build/b0/$(1)/3_place.def: build/b0/$(1)/3_place.odb ;
build/b0/$(1)/final.def build/b0/$(1)/final.v build/b0/$(1)/final.spef: build/b0/$(1)/6_final.odb ;
endef
$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call b0_stages,$(level),flow/floorplan.tcl flow/macros.tcl \
	flow/pins.tcl $(wildcard flow/pdn_*.tcl),5_route)))
$(eval $(call b0_stages,hje_top,flow/top_floorplan.tcl flow/top_pdn.tcl flow/top_channels.py,5_2_eco))

# B0's partitions take the place of A0's in the top's floorplan, views and GDS.
$(foreach block,$(LAYOUT_BLOCKS_hje_top), \
	$(eval build/b0/hje_top/2_floorplan.odb: $(call content,build/b0/$(block)/views/$(block).lef \
		$(LAYOUT_CORNERS:%=build/b0/$(block)/views/$(block)_%.lib))))

define b0_gds
build/b0/$(1)/final.gds: $$(call content,build/b0/$(1)/final.def flow/gds.py \
		$$(foreach block,$$(LAYOUT_BLOCKS_$(1)),build/b0/$$(block)/final.gds build/b0/$$(block)/views/$$(block).lef))
	$$(GDS_PYTHON) flow/gds.py --def build/b0/$(1)/final.def --top $(1) --tech $$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
		--lef $$(LAYOUT_TECH_LEF) $$(LAYOUT_CELL_LEFS) $$(LAYOUT_MACROS_$(1):%=$$(LAYOUT_PLATFORM)/lef/%.lef) \
			$$(foreach block,$$(LAYOUT_BLOCKS_$(1)),build/b0/$$(block)/views/$$(block).lef) \
		--gds $$(LAYOUT_CELL_GDS) $$(foreach block,$$(LAYOUT_BLOCKS_$(1)),build/b0/$$(block)/final.gds) \
		--allow-empty 'fake(ram|regfile).*' --output $$@ > build/b0/$(1)/logs/gds.log 2>&1 \
		|| { tail -n 20 build/b0/$(1)/logs/gds.log; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call b0_gds,$(level))))

# Views of every level, one corner a session; the top's are written against
# the B0 partitions' views, which its settings name.
define b0_view
build/b0/$(1)/views/$(1)_$(2).lib: $$(call content,build/b0/$(1)/6_final.odb build/b0/$(1)/final.spef \
		flow/views.tcl $$(B0_SETTINGS_$(1)) $$(foreach block,$$(LAYOUT_BLOCKS_$(1)),build/b0/$$(block)/views/$$(block)_$(2).lib))
	$$(call layout_stage,views,views_$(2),CORNERS=$(2),$(1)_b0,build/b0/$(1))
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call b0_view,$(level),$(corner)))))
$(foreach level,$(LAYOUT_LEVELS),$(eval build/b0/$(level)/views/$(level).lef: build/b0/$(level)/views/$(level)_slow.lib ;))

define b0_handoff_sdc
build/b0/hje_top/sdc/hje_top_$(1).sdc: $$(call content,build/b0/hje_top/6_final.odb build/b0/hje_top/final.spef \
		build/b0/hje_top/synth.sdc flow/handoff_sdc.tcl $$(B0_SETTINGS_hje_top))
	$$(call layout_stage,handoff_sdc,sdc_$(1),CORNERS=slow HANDOFF_MODE=$(1),hje_top_b0,build/b0/hje_top)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call b0_handoff_sdc,$(mode))))

# The routed top as a floorplan, on the B0 partitions
build/b0/hje_top/floorplan.png: build/b0/hje_top/final.def $(LAYOUT_PARTITIONS:%=build/b0/%/final.def) \
		$(foreach level,$(LAYOUT_PARTITIONS),build/b0/$(level)/views/$(level).lef) flow/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/floorplan_picture.py --def $< \
		--lef $(LAYOUT_CELL_LEFS) $(foreach level,$(LAYOUT_PARTITIONS),$(LAYOUT_MACROS_$(level):%=$(LAYOUT_PLATFORM)/lef/%.lef) \
			build/b0/$(level)/views/$(level).lef) \
		$(foreach level,$(LAYOUT_PARTITIONS),--partition-def $(level) build/b0/$(level)/final.def) --output $@

.PHONY: $(LAYOUT_LEVELS:%=record-b0-%)
$(LAYOUT_LEVELS:%=record-b0-%): record-b0-%:
	$(LAYOUT_PYTHON) flow/run_record.py $*_b0 build/b0/$*/reports runs/runs.csv $(RECORD_STAGE)

# Each memory's clock gate: its distance from the memory clock pin, clock
# arrivals against the flops' mean, and the slack of the gate's enable and of
# the memory's pins.
$(foreach level,$(LAYOUT_PARTITIONS),$(eval build/b0/$(level)/reports/memory_gates.rpt: \
	$(call content,build/b0/$(level)/6_final.odb build/b0/$(level)/final.spef flow/memory_gate_report.tcl) ; \
	$$(call layout_stage,memory_gate_report,memory_gates,CORNERS="slow fast",$(level)_b0,build/b0/$(level))))

# STEPPING C0
# C0 is B0's RTL in a smaller outline. Each level is laid out anew in
# build/c0 from the C0 floorplan settings, which source A0's and change the
# outline, the grid and the scan order. The partitions take B0's netlists,
# since their RTL and constraints are B0's, and the top is synthesized again
# against the C0 partitions' views.
C0_LEVEL_DIR := build/c0
LAYOUT_THREADS_hje_slice_c0 := 4
LAYOUT_THREADS_hje_shuffle_c0 := 4
LAYOUT_THREADS_hje_top_c0 := 8
C0_CTS_SCRIPTS := flow/cts.tcl flow/scan_leaf_order.tcl flow/scan_leaf_order.py flow/scan_lockup.tcl

C0_LAYOUT_PRODUCTS := $(foreach level,$(LAYOUT_LEVELS),$(addprefix build/c0/$(level)/,synth.v synth.sdc \
	2_floorplan.odb 3_1_place_global.odb 3_place.odb 4_cts.odb 5_route.odb 5_2_eco.odb 6_final.odb \
	final.def final.spef final.gds views/$(level).lef $(LAYOUT_CORNERS:%=views/$(level)_%.lib)))
$(addprefix build/hash/,$(C0_LAYOUT_PRODUCTS)): build/hash/%: % FORCE
	$(stamp_content)

$(foreach level,$(LAYOUT_PARTITIONS),$(eval build/c0/$(level)/synth.v: build/b0/$(level)/synth.v ; \
	@mkdir -p $$(@D) && cp $$< $$@))
$(foreach level,$(LAYOUT_PARTITIONS),$(eval build/c0/$(level)/synth.sdc: build/b0/$(level)/synth.sdc ; \
	@mkdir -p $$(@D) && cp $$< $$@))

# $(call c0_stages,LEVEL,FLOORPLAN SCRIPTS,LAST ROUTED STAGE[,DESIGN SETTINGS])
# A level given design settings also runs flow/design_settings.tcl after its
# floorplan, which stores the router's own settings in the database.
define c0_stages
C0_SETTINGS_$(1) := flow/settings/$(1).tcl flow/settings/$(1)_c0.tcl build/c0/$(1)/synth.sdc $$(LAYOUT_COMMON)

build/c0/$(1)/2_floorplan.odb: $$(call content,build/c0/$(1)/synth.v build/c0/$(1)/synth.sdc $(2) $(4) \
		$$(C0_SETTINGS_$(1)))
	$$(call layout_stage,$$(or $$(LAYOUT_FLOORPLAN_$(1)),floorplan),2_floorplan,,$(1)_c0,build/c0/$(1))
	$(if $(4),$$(call layout_stage,design_settings,2_floorplan_settings,,$(1)_c0,build/c0/$(1)))

build/c0/$(1)/3_1_place_global.odb: $$(call content,build/c0/$(1)/2_floorplan.odb flow/global_place.tcl \
		flow/spares.tcl flow/spares.py flow/scan.tcl flow/scan_chains.py $$(C0_SETTINGS_$(1)))
	$$(call layout_stage,global_place,3_1_place_global,,$(1)_c0,build/c0/$(1))

build/c0/$(1)/3_place.odb: $$(call content,build/c0/$(1)/3_1_place_global.odb flow/place.tcl $$(C0_SETTINGS_$(1)))
	$$(call layout_stage,place,3_place,,$(1)_c0,build/c0/$(1))

build/c0/$(1)/4_cts.odb: $$(call content,build/c0/$(1)/3_place.odb $$(C0_CTS_SCRIPTS) $$(C0_SETTINGS_$(1)))
	$$(call layout_stage,cts,4_cts,,$(1)_c0,build/c0/$(1))

build/c0/$(1)/5_route.odb: $$(call content,build/c0/$(1)/4_cts.odb flow/route.tcl $$(C0_SETTINGS_$(1)))
	$$(call layout_stage,route,5_route,,$(1)_c0,build/c0/$(1))

build/c0/$(1)/5_2_eco.odb: $$(call content,build/c0/$(1)/5_route.odb flow/eco.tcl $$(C0_SETTINGS_$(1)))
	$$(call layout_stage,eco,5_2_eco,CORNERS="slow typical fast",$(1)_c0,build/c0/$(1))

build/c0/$(1)/6_final.odb: $$(call content,build/c0/$(1)/$(3).odb flow/final.tcl $$(C0_SETTINGS_$(1)))
	$$(call layout_stage,final,6_final,,$(1)_c0,build/c0/$(1))

build/c0/$(1)/2_floorplan.def: build/c0/$(1)/2_floorplan.odb ;
build/c0/$(1)/3_1_place_global.def build/c0/$(1)/3_1_place_global.v: build/c0/$(1)/3_1_place_global.odb ;
build/c0/$(1)/3_place.def: build/c0/$(1)/3_place.odb ;
build/c0/$(1)/final.def build/c0/$(1)/final.v build/c0/$(1)/final.spef: build/c0/$(1)/6_final.odb ;
endef
$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call c0_stages,$(level),flow/floorplan.tcl flow/macros.tcl \
	flow/pins.tcl $(wildcard flow/pdn_*.tcl),5_route)))
$(eval $(call c0_stages,hje_top,flow/top_floorplan.tcl flow/top_pdn.tcl flow/top_channels.py,5_2_eco,flow/design_settings.tcl))

$(foreach block,$(LAYOUT_BLOCKS_hje_top), \
	$(eval build/c0/hje_top/2_floorplan.odb: $(call content,build/c0/$(block)/views/$(block).lef \
		$(LAYOUT_CORNERS:%=build/c0/$(block)/views/$(block)_%.lib))))

define c0_gds
build/c0/$(1)/final.gds: $$(call content,build/c0/$(1)/final.def flow/gds.py \
		$$(foreach block,$$(LAYOUT_BLOCKS_$(1)),build/c0/$$(block)/final.gds build/c0/$$(block)/views/$$(block).lef))
	$$(GDS_PYTHON) flow/gds.py --def build/c0/$(1)/final.def --top $(1) --tech $$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
		--lef $$(LAYOUT_TECH_LEF) $$(LAYOUT_CELL_LEFS) $$(LAYOUT_MACROS_$(1):%=$$(LAYOUT_PLATFORM)/lef/%.lef) \
			$$(foreach block,$$(LAYOUT_BLOCKS_$(1)),build/c0/$$(block)/views/$$(block).lef) \
		--gds $$(LAYOUT_CELL_GDS) $$(foreach block,$$(LAYOUT_BLOCKS_$(1)),build/c0/$$(block)/final.gds) \
		--allow-empty 'fake(ram|regfile).*' --output $$@ > build/c0/$(1)/logs/gds.log 2>&1 \
		|| { tail -n 20 build/c0/$(1)/logs/gds.log; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call c0_gds,$(level))))

define c0_view
build/c0/$(1)/views/$(1)_$(2).lib: $$(call content,build/c0/$(1)/6_final.odb build/c0/$(1)/final.spef \
		flow/views.tcl $$(C0_SETTINGS_$(1)) $$(foreach block,$$(LAYOUT_BLOCKS_$(1)),build/c0/$$(block)/views/$$(block)_$(2).lib))
	$$(call layout_stage,views,views_$(2),CORNERS=$(2),$(1)_c0,build/c0/$(1))
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call c0_view,$(level),$(corner)))))
$(foreach level,$(LAYOUT_LEVELS),$(eval build/c0/$(level)/views/$(level).lef: build/c0/$(level)/views/$(level)_slow.lib ;))

define c0_handoff_sdc
build/c0/hje_top/sdc/hje_top_$(1).sdc: $$(call content,build/c0/hje_top/6_final.odb build/c0/hje_top/final.spef \
		build/c0/hje_top/synth.sdc flow/handoff_sdc.tcl $$(C0_SETTINGS_hje_top))
	$$(call layout_stage,handoff_sdc,sdc_$(1),CORNERS=slow HANDOFF_MODE=$(1),hje_top_c0,build/c0/hje_top)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call c0_handoff_sdc,$(mode))))

build/c0/hje_top/floorplan.png: build/c0/hje_top/final.def $(LAYOUT_PARTITIONS:%=build/c0/%/final.def) \
		$(foreach level,$(LAYOUT_PARTITIONS),build/c0/$(level)/views/$(level).lef) flow/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/floorplan_picture.py --def $< \
		--lef $(LAYOUT_CELL_LEFS) $(foreach level,$(LAYOUT_PARTITIONS),$(LAYOUT_MACROS_$(level):%=$(LAYOUT_PLATFORM)/lef/%.lef) \
			build/c0/$(level)/views/$(level).lef) \
		$(foreach level,$(LAYOUT_PARTITIONS),--partition-def $(level) build/c0/$(level)/final.def) --output $@

.PHONY: $(LAYOUT_LEVELS:%=record-c0-%)
$(LAYOUT_LEVELS:%=record-c0-%): record-c0-%:
	$(LAYOUT_PYTHON) flow/run_record.py $*_c0 build/c0/$*/reports runs/runs.csv $(RECORD_STAGE)

$(foreach level,$(LAYOUT_PARTITIONS),$(eval build/c0/$(level)/reports/memory_gates.rpt: \
	$(call content,build/c0/$(level)/6_final.odb build/c0/$(level)/final.spef flow/memory_gate_report.tcl) ; \
	$$(call layout_stage,memory_gate_report,memory_gates,CORNERS="slow fast",$(level)_c0,build/c0/$(level))))

# The clock arrival of each port group's registers against the mean of the
# partition's flops, with the group's worst setup slack.
$(foreach stepping,b0 c0,$(foreach level,$(LAYOUT_PARTITIONS),$(eval build/$(stepping)/$(level)/reports/port_clocks.rpt: \
	$(call content,build/$(stepping)/$(level)/6_final.odb build/$(stepping)/$(level)/final.spef flow/port_clock_report.tcl) ; \
	$$(call layout_stage,port_clock_report,port_clocks,CORNERS="slow fast",$(level)_$(stepping),build/$(stepping)/$(level)))))

# The routed top's signal wire in each 2 um bin against the tracks of M2 to
# M7 there, red at 40% and above.
build/c0/hje_top/congestion.png: build/c0/hje_top/final.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $< --layers M2 M3 M4 M5 M6 M7 --bin 2 --scale 3 --full 0.4 --output $@

# RESPINS A2 AND B1
# Each is a metal-only ECO of a released top, A1's and B0's, with that
# stepping's partitions as signed off. Chain 5 is restitched and its exit
# from reg_clk delayed by spare gates (eco/scan_exit.tcl), and the ECO writes
# the new chain order to scan/chains.txt.
RESPINS := a2 b1
RESPIN_FROM_a2 := build/a1/hje_top
RESPIN_FROM_b1 := build/b0/hje_top
RESPIN_CHAINS_a2 := build/hje_top/scan/chains.txt
RESPIN_CHAINS_b1 := build/b0/hje_top/scan/chains.txt
RESPIN_LEVEL_a2 := hje_top
RESPIN_LEVEL_b1 := hje_top_b0
RESPIN_PARTITIONS_a2 := build/a1
RESPIN_PARTITIONS_b1 := build/b0
RESPIN_SETTINGS_a2 := flow/settings/hje_top.tcl
RESPIN_SETTINGS_b1 := flow/settings/hje_top.tcl flow/settings/hje_top_b0.tcl

define respin_layout
RESPIN_VIEWS_$(1) := $$(foreach block,$$(LAYOUT_BLOCKS_hje_top),$$(RESPIN_PARTITIONS_$(1))/$$(block)/views/$$(block).lef \
	$$(LAYOUT_CORNERS:%=$$(RESPIN_PARTITIONS_$(1))/$$(block)/views/$$(block)_%.lib))
RESPIN_ENV_$(1) := PARTITION_VIEWS=$$(RESPIN_PARTITIONS_$(1))/%s/views

build/$(1)/hje_top/synth.sdc: $$(RESPIN_FROM_$(1))/synth.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/hje_top/6_final.odb: $$(call content,$$(RESPIN_FROM_$(1))/6_final.odb $$(RESPIN_FROM_$(1))/final.spef \
		$$(RESPIN_CHAINS_$(1)) build/$(1)/hje_top/synth.sdc flow/functional_eco.tcl eco/scan_exit.tcl \
		eco/$(1)/hje_top.tcl $$(RESPIN_SETTINGS_$(1)) $$(LAYOUT_COMMON) $$(RESPIN_VIEWS_$(1)))
	$$(call layout_stage,functional_eco,6_final,ECO_START=$$(RESPIN_FROM_$(1))/6_final.odb \
		ECO_SPEF=$$(RESPIN_FROM_$(1))/final.spef ECO_CHAINS=$$(RESPIN_CHAINS_$(1)) ECO_CHANGE=eco/$(1)/hje_top.tcl \
		CORNERS="slow fast" $$(RESPIN_ENV_$(1)),$$(RESPIN_LEVEL_$(1)),build/$(1)/hje_top)
build/$(1)/hje_top/final.def build/$(1)/hje_top/final.v build/$(1)/hje_top/final.spef \
	build/$(1)/hje_top/scan/chains.txt: build/$(1)/hje_top/6_final.odb ;

build/$(1)/hje_top/final.gds: $$(call content,build/$(1)/hje_top/final.def flow/gds.py \
		$$(foreach block,$$(LAYOUT_BLOCKS_hje_top),$$(RESPIN_PARTITIONS_$(1))/$$(block)/final.gds \
			$$(RESPIN_PARTITIONS_$(1))/$$(block)/views/$$(block).lef))
	$$(GDS_PYTHON) flow/gds.py --def build/$(1)/hje_top/final.def --top hje_top --tech $$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
		--lef $$(LAYOUT_TECH_LEF) $$(LAYOUT_CELL_LEFS) \
			$$(foreach block,$$(LAYOUT_BLOCKS_hje_top),$$(RESPIN_PARTITIONS_$(1))/$$(block)/views/$$(block).lef) \
		--gds $$(LAYOUT_CELL_GDS) $$(foreach block,$$(LAYOUT_BLOCKS_hje_top),$$(RESPIN_PARTITIONS_$(1))/$$(block)/final.gds) \
		--allow-empty 'fake(ram|regfile).*' --output $$@ > build/$(1)/hje_top/logs/gds.log 2>&1 \
		|| { tail -n 20 build/$(1)/hje_top/logs/gds.log; exit 1; }

build/$(1)/hje_top/views/hje_top.lef: build/$(1)/hje_top/views/hje_top_slow.lib ;
$$(foreach corner,$$(LAYOUT_CORNERS),$$(eval $$(call respin_view,$(1),$$(corner))))
$$(foreach mode,$$(HANDOFF_MODES),$$(eval $$(call respin_handoff_sdc,$(1),$$(mode))))

build/$(1)/hje_top/floorplan.png: build/$(1)/hje_top/final.def $$(LAYOUT_PARTITIONS:%=$$(RESPIN_PARTITIONS_$(1))/%/final.def) \
		$$(foreach level,$$(LAYOUT_PARTITIONS),$$(RESPIN_PARTITIONS_$(1))/$$(level)/views/$$(level).lef) flow/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen $$(GDS_PYTHON) flow/floorplan_picture.py --def $$< \
		--lef $$(LAYOUT_CELL_LEFS) $$(foreach level,$$(LAYOUT_PARTITIONS),$$(LAYOUT_MACROS_$$(level):%=$$(LAYOUT_PLATFORM)/lef/%.lef) \
			$$(RESPIN_PARTITIONS_$(1))/$$(level)/views/$$(level).lef) \
		$$(foreach level,$$(LAYOUT_PARTITIONS),--partition-def $$(level) $$(RESPIN_PARTITIONS_$(1))/$$(level)/final.def) --output $$@

.PHONY: record-$(1)-hje_top
record-$(1)-hje_top:
	$$(LAYOUT_PYTHON) flow/run_record.py hje_top_$(1) build/$(1)/hje_top/reports runs/runs.csv functional_eco
endef

# Views one corner a session, against the stepping's partition views
define respin_view
build/$(1)/hje_top/views/hje_top_$(2).lib: $$(call content,build/$(1)/hje_top/6_final.odb build/$(1)/hje_top/final.spef \
		build/$(1)/hje_top/synth.sdc flow/views.tcl flow/stepping_views.tcl $$(RESPIN_SETTINGS_$(1)) \
		$$(foreach block,$$(LAYOUT_BLOCKS_hje_top),$$(RESPIN_PARTITIONS_$(1))/$$(block)/views/$$(block)_$(2).lib))
	$$(call layout_stage,stepping_views,views_$(2),CORNERS=$(2) $$(RESPIN_ENV_$(1)),$$(RESPIN_LEVEL_$(1)),build/$(1)/hje_top)
endef

define respin_handoff_sdc
build/$(1)/hje_top/sdc/hje_top_$(2).sdc: $$(call content,build/$(1)/hje_top/6_final.odb build/$(1)/hje_top/final.spef \
		build/$(1)/hje_top/synth.sdc flow/handoff_sdc.tcl $$(RESPIN_SETTINGS_$(1)))
	$$(call layout_stage,handoff_sdc,sdc_$(2),CORNERS=slow HANDOFF_MODE=$(2) $$(RESPIN_ENV_$(1)),$$(RESPIN_LEVEL_$(1)),build/$(1)/hje_top)
endef

$(foreach respin,$(RESPINS),$(eval $(call respin_layout,$(respin))))

RESPIN_LAYOUT_PRODUCTS := $(foreach respin,$(RESPINS),$(addprefix build/$(respin)/hje_top/,synth.sdc 6_final.odb \
	final.def final.v final.spef final.gds scan/chains.txt views/hje_top.lef $(LAYOUT_CORNERS:%=views/hje_top_%.lib)))
$(addprefix build/hash/,$(RESPIN_LAYOUT_PRODUCTS)): build/hash/%: % FORCE
	$(stamp_content)

# The register port's corner of each respin's top, after the ECO and at its
# start, with the nets that the ECO routed again drawn bright.
RESPIN_PICTURE_AREA := 110 0 146 7
define respin_picture
build/$(1)/hje_top/eco_$(2).png: $(3) build/$(1)/hje_top/6_final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(3) --eco-log build/$(1)/hje_top/logs/6_final.log \
		--lef $$(LAYOUT_CELL_LEFS) $$(foreach block,$$(LAYOUT_BLOCKS_hje_top),$$(RESPIN_PARTITIONS_$(1))/$$(block)/views/$$(block).lef) \
		--area $$(RESPIN_PICTURE_AREA) --scale 30 --output $$@
endef
$(foreach respin,$(RESPINS),$(eval $(call respin_picture,$(respin),after,build/$(respin)/hje_top/final.def)) \
	$(eval $(call respin_picture,$(respin),before,$(RESPIN_FROM_$(respin))/final.def)))
