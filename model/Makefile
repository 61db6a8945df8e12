# =============================================================================
# Makefile  Ordering model checks of append_reorder
# =============================================================================

MODELS  := messages zone_pipeline
FAULTS  := $(sort $(basename $(notdir $(wildcard faults/*.sed))))

BUILD   := ../build/model
THREADS := 4
LIMIT   := 300

RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
LDLIBS  := -lpthread

.PHONY: all model-faults clean $(MODELS) force

all: $(MODELS)

$(BUILD) $(BUILD)/faults:
	mkdir -p $@

# =============================================================================
# Models
# =============================================================================

# The checker must end with "No error found" inside the time limit; a time-out,
# an error trace or an uncovered cover property fails the target.
$(MODELS): %: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c $(LDLIBS)
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAILED, time-out after $(LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAILED (exit $$status), trace in $(BUILD)/$*.log"; \
	  grep -A2 'error trace for\|not hit\|violated' $(BUILD)/$*.log; exit 1; \
	else \
	  echo "$*: passed, $$states states in $$elapsed s"; \
	fi

# =============================================================================
# Broken variants
# =============================================================================

# Each faults/NAME.sed names its model, the failure it must produce and any
# extra checker options. A script that leaves the model unchanged, a run that
# passes and a failure of another kind all fail the target.
model-faults: $(addprefix fault-,$(FAULTS))

fault-%: faults/%.sed force | $(BUILD)/faults
	@model=$$(sed -n 's/^# model: *//p' $<); \
	expect=$$(sed -n 's/^# expect: *//p' $<); \
	options=$$(sed -n 's/^# options: *//p' $<); \
	copy=$(BUILD)/faults/$*; \
	sed -f $< $$model.m > $$copy.m; \
	if cmp -s $$model.m $$copy.m; then echo "$*: FAILED, script left $$model.m unchanged"; exit 1; fi; \
	$(RUMUR) --quiet --threads $(THREADS) $$options --output $$copy.c $$copy.m || exit 1; \
	$(CC) $(CFLAGS) -o $$copy $$copy.c $(LDLIBS) || exit 1; \
	timeout $(LIMIT) $$copy > $$copy.log 2>&1; status=$$?; \
	steps=$$(grep -c ' fired\.$$' $$copy.log); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAILED, time-out after $(LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] && grep -qF "$$expect" $$copy.log; then \
	  echo "$*: $$model fails as expected ($$expect), trace of $$steps steps in $$copy.log"; \
	else \
	  echo "$*: FAILED, expected '$$expect' (exit $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

force:
