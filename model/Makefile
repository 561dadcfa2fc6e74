SHELL := /bin/bash
BUILD := $(abspath ../build/model)
RUMUR := rumur
THREADS := 4
CC := cc
CFLAGS := -O2 -mcx16
LIMIT := 300
FAILURE := 'Assertion failed|invariant .* failed|liveness property .* violated|undefined value|deadlock'

# a check is a model file followed by the constants that it overrides
messages-moves := kura_messages.m
messages-errors := kura_messages.m KEYS=2 UPSETS=2
pipeline-visibility := kura_pipeline.m
pipeline-scrub := kura_pipeline.m KEYS=1 SCRUB=true

# each of these breaks one rule of the design and must fail
bad-probe-stash := $(messages-moves) PROBE_COMPARES_STASH=false
bad-reserve := $(messages-moves) RESERVE_STASH=false
bad-stash-order := $(messages-moves) STASH_AT_MERGE=false
bad-replace := $(messages-errors) REPLACE_BY_MASK=false
bad-write-back-log := $(messages-errors) WRITE_BACK_BY_MASK=false
bad-reprobe := $(messages-errors) REPROBE_AFTER_SCRUB=false
bad-window := $(pipeline-scrub) WINDOW_AT_L3=false
bad-outstanding := $(pipeline-scrub) ONE_OUTSTANDING=false
bad-stash-early := $(pipeline-visibility) STASH_STAGE=3
bad-stash-late := $(pipeline-visibility) STASH_STAGE=9

CHECKS := messages-moves messages-errors pipeline-visibility pipeline-scrub
BAD := bad-probe-stash bad-reserve bad-stash-order bad-replace bad-write-back-log bad-reprobe \
       bad-window bad-outstanding bad-stash-early bad-stash-late

.PHONY: all bad clean $(CHECKS) $(BAD)

# one thread searches breadth first, so each bad variant gives its shortest trace every time
$(BAD): THREADS := 1

all: $(CHECKS)

# passes only when every bad variant is caught
bad:
	@for check in $(BAD); do \
	  if $(MAKE) --no-print-directory $$check > /dev/null 2>&1; then \
	    echo "$$check: not caught"; exit 1; \
	  fi; \
	  echo "$$check: caught, $$(grep -m1 -E $(FAILURE) $(BUILD)/$$check.log | sed 's/^\s*//')"; \
	done

$(CHECKS) $(BAD):
	@mkdir -p $(BUILD)
	@set -- $($@); source=$$1; shift; \
	cp $$source $(BUILD)/$@.m; \
	for setting in "$$@"; do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $(BUILD)/$@.m || { echo "$@: $$source has no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$@.m; \
	done
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: did not finish within $(LIMIT) s"; exit 1; \
	fi; \
	summary=$$(grep -m1 -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$@.log); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: no error, $$summary ($$seconds s wall)"; \
	else \
	  echo "$@: FAILED, $$summary ($$seconds s wall)"; \
	  grep -m1 -E $(FAILURE) $(BUILD)/$@.log | sed 's/^\s*//'; \
	  grep -E '^(Startstate|Rule) ' $(BUILD)/$@.log | sed 's/ fired\.$$//'; \
	  echo "full trace in $(BUILD)/$@.log"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
