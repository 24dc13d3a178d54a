ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/model
THREADS ?= 4

RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16
RUMURFLAGS := --threads $(THREADS) --deadlock-detection stuck

# Configurations of the link model, as edits of its constants
link_a0_k1 := -e 's/^  K: 2;/  K: 1;/'
link_a0_k2 :=
link_a1_k2 := -e 's/^  RULE_A1: 0;/  RULE_A1: 1;/'
link_a1_k1 := -e 's/^  K: 2;/  K: 1;/' -e 's/^  RULE_A1: 0;/  RULE_A1: 1;/'
link_no_marker := -e 's/^  MARKER: 1;/  MARKER: 0;/'
link_no_wait := -e 's/^  HOST_WAITS: 1;/  HOST_WAITS: 0;/'

PASS := link_a0_k1 link_a0_k2 link_a1_k2 build
FAIL := link_a1_k1 link_no_marker link_no_wait

# Each expected failure and the message that must end it
expect_link_a1_k1 := deadlock
expect_link_no_marker := deadlock
expect_link_no_wait := deadlock

.PHONY: all pass fail mutants clean

all: pass fail

pass: $(PASS:%=$(BUILD)/%.pass)

fail: $(FAIL:%=$(BUILD)/%.fail)

$(BUILD)/link_%.m: link.m | $(BUILD)
	$(if $(link_$*),sed $(link_$*) $<,cat $<) > $@

$(BUILD)/build.m: build.m | $(BUILD)
	cp $< $@

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	$< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "$*: error found"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states,' $(BUILD)/$*.log | sed 's/^\s*/$*: /' | tee $@

$(BUILD)/%.fail: $(BUILD)/%
	if $< > $(BUILD)/$*.log 2>&1; then echo "$*: expected a failure, found none"; exit 1; fi
	grep -q -F '$(expect_$*)' $(BUILD)/$*.log || { echo "$*: failed without '$(expect_$*)'"; exit 1; }
	echo "$*: failed as expected ($(expect_$*))" | tee $@

# Each line of mutants.txt seeds one fault that the checks must catch.
mutants: | $(BUILD)
	@failed=0; \
	while read -r model name edit; do \
	  out=$(BUILD)/mutant_$$name; \
	  sed -e "$$edit" $$model.m > $$out.m; \
	  if cmp -s $$model.m $$out.m; then echo "$$name: edit matched nothing"; failed=1; continue; fi; \
	  $(RUMUR) $(RUMURFLAGS) --output $$out.c $$out.m > /dev/null && \
	  $(CC) $(CFLAGS) -o $$out $$out.c -lpthread || { failed=1; continue; }; \
	  if $$out > $$out.log 2>&1; then \
	    echo "$$name: not caught"; failed=1; \
	  else \
	    echo "$$name: caught, $$(grep -m1 -E 'Assertion failed|invariant .* failed|deadlock|liveness|undefined value|out of range' $$out.log | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done < mutants.txt; \
	exit $$failed

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
