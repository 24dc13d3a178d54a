ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/model
THREADS ?= 2
LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16
RUMURFLAGS := --threads $(THREADS) --deadlock-detection stuck

# LINK CONFIGURATIONS
# Each one is a set of edits to the constants of link.m.
link_a0_k1 := -e 's/^  K: 2;/  K: 1;/'
link_a0_k2 :=
link_a0_k1_resets2 := -e 's/^  K: 2;/  K: 1;/' -e 's/^  RESETS: 1;/  RESETS: 2;/'
link_a1_k2 := -e 's/^  RULE_A1: 0;/  RULE_A1: 1;/'
link_a0_k2_resets2 := -e 's/^  RESETS: 1;/  RESETS: 2;/'
link_a1_k2_resets2 := -e 's/^  RULE_A1: 0;/  RULE_A1: 1;/' -e 's/^  RESETS: 1;/  RESETS: 2;/'
link_a1_k1 := -e 's/^  K: 2;/  K: 1;/' -e 's/^  RULE_A1: 0;/  RULE_A1: 1;/'
link_no_marker := -e 's/^  MARKER: 1;/  MARKER: 0;/'
link_no_wait := -e 's/^  HOST_WAITS: 2;/  HOST_WAITS: 0;/'
link_wait_link_up := -e 's/^  HOST_WAITS: 2;/  HOST_WAITS: 1;/'
link_a0_k1_any_data := -e 's/^  K: 2;/  K: 1;/' -e 's/^  LOOKALIKE: 1;/  LOOKALIKE: 2;/'
link_no_run_tail := -e 's/^  RUN_TAIL: 1;/  RUN_TAIL: 0;/'

PASS := link_a0_k1 link_a0_k1_any_data link_a0_k1_resets2 link_a0_k2 link_a1_k2 link_a0_k2_resets2 link_a1_k2_resets2 build
FAIL := link_a1_k1 link_no_marker link_no_wait link_wait_link_up link_no_run_tail

# EXPECTED COUNTEREXAMPLES
# The search is breadth first on two threads, so a configuration with two
# short traces of equal length may end on either of them.
expect_link_a1_k1 := deadlock
expect_link_no_marker := deadlock
expect_link_no_wait := deadlock|reset header while the link is up
expect_link_wait_link_up := deadlock
expect_link_no_run_tail := reset header while the link is up

.PHONY: all pass fail mutants checker clean

all: pass fail mutants

pass: $(PASS:%=$(BUILD)/%.pass)

fail: $(FAIL:%=$(BUILD)/%.fail)

$(BUILD)/link_%.m: link.m | $(BUILD)
	$(if $(link_$*),sed $(link_$*) $<,cat $<) > $@
	$(if $(link_$*),! cmp -s $< $@ || { echo "$*: edit matched nothing"; exit 1; })

$(BUILD)/build.m: build.m | $(BUILD)
	cp $< $@

$(BUILD)/%: $(BUILD)/%.m | checker
	$(RUMUR) $(RUMURFLAGS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# A run that crashes, runs out of time or ends without a verdict fails.
$(BUILD)/%.pass: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "$*: error found or no verdict"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states,' $(BUILD)/$*.log | sed 's/^\s*/$*: /' | tee $@

$(BUILD)/%.fail: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1 || { echo "$*: expected a counterexample, found none"; exit 1; }
	grep -q 'The following is the error trace' $(BUILD)/$*.log || { echo "$*: no error trace"; exit 1; }
	grep -q -E '$(expect_$*)' $(BUILD)/$*.log || { echo "$*: failed without '$(expect_$*)'"; exit 1; }
	echo "$*: counterexample as expected, $$(grep -m1 -o -E '$(expect_$*)' $(BUILD)/$*.log)" | tee $@

# MUTANTS
# Each line of mutants.txt seeds one fault, and every one must end in an
# error trace within the time limit.
mutants: | checker $(BUILD)
	@failed=0; \
	while read -r model name edit; do \
	  out=$(BUILD)/mutant_$$name; \
	  sed -e "$$edit" $$model.m > $$out.m; \
	  if cmp -s $$model.m $$out.m; then echo "$$name: edit matched nothing"; failed=1; continue; fi; \
	  $(RUMUR) $(RUMURFLAGS) --output $$out.c $$out.m > /dev/null && \
	  $(CC) $(CFLAGS) -o $$out $$out.c -lpthread || { echo "$$name: does not build"; failed=1; continue; }; \
	  timeout $(LIMIT) $$out > $$out.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'The following is the error trace' $$out.log; then \
	    echo "$$name: caught, $$(grep -m1 -A2 'The following is the error trace' $$out.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name: not caught (exit $$status)"; failed=1; \
	  fi; \
	done < mutants.txt; \
	exit $$failed

checker:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
