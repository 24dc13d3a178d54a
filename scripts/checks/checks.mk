# PROJECT CHECKS
# What the sign-off command does not measure. Each check has a bad case in
# tests/cases/checks that must make it fail.
CHECK_OUT := build/checks
CHECK_CASES := tests/cases/checks
EXPECT_FAILURE := scripts/checks/expect_failure.sh
CHECK_LEFS = $(KIT_LEFS) $(foreach level,$(LEVELS),$(MACRO_LEFS_$(level))) \
	$(wildcard $(PARTITIONS:%=build/%/views/%.lef))

# $(call latest-def,LEVEL,STAGES): the latest DEF of those stages, or the
# first stage's when none is there, so that the check names what is missing.
latest-def = $(firstword $(wildcard $(foreach stage,$(2),build/$(1)/$(stage).def)) \
	build/$(1)/$(lastword $(2)).def)
latest-netlist = $(firstword $(wildcard $(foreach stage,final 3_place 3_1_place_global synth,build/$(1)/$(stage).v)) \
	build/$(1)/synth.v)

PROJECT_CHECKS := check-spares check-floorplan check-slvt-latest
PROJECT_CASES := $(PROJECT_CHECKS:%=%-case)

.PHONY: project-checks project-cases $(PROJECT_CHECKS) $(PROJECT_CASES)
SIGNOFF_CHECKS += project-checks

project-checks:
	@scripts/steps.sh $(foreach check,$(PROJECT_CHECKS) project-cases,"$(MAKE) --no-print-directory $(check)")

project-cases:
	@scripts/steps.sh $(foreach check,$(PROJECT_CASES),"$(MAKE) --no-print-directory $(check)")

# SPARES
check-spares:
	python3 scripts/checks/spares.py --lef $(CHECK_LEFS) -- \
		$(foreach level,$(LEVELS),$(call latest-def,$(level),final 3_place))

check-spares-case:
	@$(EXPECT_FAILURE) $(CHECK_OUT)/spares_case.log "spare flop spare_1_6 is gated" \
		python3 scripts/checks/spares.py --lef $(KIT_LEFS) -- $(CHECK_CASES)/spares_bad.def

# UTILIZATION AND CHANNELS
check-floorplan:
	python3 scripts/checks/floorplan.py --lef $(CHECK_LEFS) \
		--start $(PARTITIONS:%=build/%/2_floorplan.def) \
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
