FINDINGS_OUT ?= build/findings/c0
C0_BEFORE_ROOT ?=
FINDINGS_ENV = SDC_MODE=func THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) PYTHON=python3

.PHONY: c0-hold-figures c0-setup-figures

# HOLD BUFFERS OF THE C0 TOP
# The routed top at the fast corner, then the same endpoints on the tree
# stage's database under a global route, as the routing stage's repair saw
# them, and last the launch flops inside each partition.
c0-hold-figures:
	@mkdir -p $(FINDINGS_OUT)
	$(FINDINGS_ENV) LEVEL=hje_top_c0 BUILD_DIR=build/c0/hje_top CORNERS=fast \
		HOLD_FIGURES=$(FINDINGS_OUT)/hold_paths_top_6_final_func.txt \
		$(PNR) -exit scripts/hold_path_figures.tcl > $(FINDINGS_OUT)/hold_paths_top_6_final_func.log 2>&1
	$(FINDINGS_ENV) LEVEL=hje_top_c0 BUILD_DIR=build/c0/hje_top CORNERS="slow fast" HOLD_CORNER=fast \
		HOLD_STAGE=4_cts HOLD_PARASITICS=global_route \
		HOLD_ENDPOINTS=$(FINDINGS_OUT)/hold_paths_top_6_final_func.txt \
		HOLD_FIGURES=$(FINDINGS_OUT)/hold_paths_top_4_cts_grt_two.txt \
		$(PNR) -exit scripts/hold_path_figures.tcl > $(FINDINGS_OUT)/hold_paths_top_4_cts_grt_two.log 2>&1
	$(FINDINGS_ENV) LEVEL=hje_top_c0 BUILD_DIR=build/c0/hje_top CORNERS=fast \
		HOLD_STAGE=4_cts HOLD_PARASITICS=placement HOLD_REMOVE_BUFFERS=1 \
		HOLD_FIGURES=$(FINDINGS_OUT)/hold_paths_top_4_cts_unbuffered.txt \
		$(PNR) -exit scripts/hold_path_figures.tcl > $(FINDINGS_OUT)/hold_paths_top_4_cts_unbuffered.log 2>&1
	for level in hje_slice hje_shuffle; do \
		$(FINDINGS_ENV) LEVEL=$${level}_c0 BUILD_DIR=build/c0/$$level CORNERS=fast \
		HOLD_FIGURES=$(FINDINGS_OUT)/hold_paths_top_6_final_func.txt \
		LAUNCH_FIGURES=$(FINDINGS_OUT)/launch_$$level.txt \
		$(PNR) -exit scripts/partition_launch_figures.tcl > $(FINDINGS_OUT)/launch_$$level.log 2>&1 || exit 1; \
	done
	python3 scripts/hold_buffer_ends.py C0=build/c0/hje_top/final.def > $(FINDINGS_OUT)/hold_buffer_ends_c0.txt

# SETUP OF THE TWO C0 TOPS
# Each top is timed by the same script in its own checkout, twice, so that
# each also times the other's worst endpoints.
SETUP_RUN = $(FINDINGS_ENV) LEVEL=hje_top_c0 BUILD_DIR=build/c0/hje_top CORNERS=slow \
	$(PNR) -exit $(CURDIR)/scripts/setup_path_cells.tcl
c0-setup-figures:
	@test -n "$(C0_BEFORE_ROOT)" || { echo "C0_BEFORE_ROOT names the checkout of the top without latches"; exit 1; }
	@mkdir -p $(FINDINGS_OUT)
	SETUP_PATHS=$(abspath $(FINDINGS_OUT))/setup_paths_latches.txt $(SETUP_RUN) > $(FINDINGS_OUT)/setup_paths_latches.log 2>&1
	cd $(C0_BEFORE_ROOT) && SETUP_PATHS=$(abspath $(FINDINGS_OUT))/setup_paths_before.txt \
		SETUP_OTHER=$(abspath $(FINDINGS_OUT))/setup_paths_latches.txt $(SETUP_RUN) \
		> $(abspath $(FINDINGS_OUT))/setup_paths_before.log 2>&1
	SETUP_PATHS=$(abspath $(FINDINGS_OUT))/setup_paths_latches.txt \
		SETUP_OTHER=$(abspath $(FINDINGS_OUT))/setup_paths_before.txt $(SETUP_RUN) > $(FINDINGS_OUT)/setup_paths_latches.log 2>&1
	python3 scripts/hold_buffer_ends.py before=$(C0_BEFORE_ROOT)/build/c0/hje_top/final.def \
		latches=build/c0/hje_top/final.def > $(FINDINGS_OUT)/hold_buffer_ends.txt
	python3 scripts/cell_classes.py --lef $(KIT_LEFS) $(foreach partition,$(PARTITIONS),build/c0/$(partition)/views/$(partition).lef) -- \
		before=$(C0_BEFORE_ROOT)/build/c0/hje_top/final.def latches=build/c0/hje_top/final.def \
		> $(FINDINGS_OUT)/cell_classes.txt
