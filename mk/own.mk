# OWN LAYOUT CHECKS
# Utilization, top channels, SLVT share, spare area, distance and flops on
# one level's database. STAGE picks the database, 6_final by default.

STAGE ?= 6_final
OWN_DIR := $(BUILD)/own-checks
OWN_OPENROAD := openroad -no_init -exit

own-checks-lane own-checks-aligner own-checks-top: own-checks-%:
	@mkdir -p $(OWN_DIR)
	@LEVEL=tre_$* BUILD_DIR=$(BUILD)/tre_$* STAGE=$(STAGE) $(OWN_OPENROAD) scripts/check_layout.tcl \
	  > $(OWN_DIR)/tre_$*_$(STAGE).log 2>&1; status=$$?; \
	  grep -E '^(Database|Utilization|The top|Channel|SLVT|Spare|Farthest|Before|FAIL|check_layout)' $(OWN_DIR)/tre_$*_$(STAGE).log; \
	  grep -q '^check_layout: passed' $(OWN_DIR)/tre_$*_$(STAGE).log && exit $$status; \
	  echo "own-checks-$* failed, see $(OWN_DIR)/tre_$*_$(STAGE).log"; exit 1

# Two sessions at a time: the partitions side by side, then the top
own-checks:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	$(MAKE) --no-print-directory own-checks-lane > $(OWN_DIR)/own-checks-lane.out 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory own-checks-aligner || status=1; \
	wait $$lane || status=1; \
	cat $(OWN_DIR)/own-checks-lane.out; \
	$(MAKE) --no-print-directory own-checks-top || status=1; \
	exit $$status

# VIEW CHECK
# Each partition's timing view at SS and FF against the constraints that its
# own final database gives with its derates (scripts/view_check.tcl). Four
# sessions side by side, each on two threads.
VIEW_CHECK_TOLERANCE_PS ?= 1
view-check:
	@mkdir -p $(OWN_DIR)
	@status=0; pids=""; \
	for level in tre_lane tre_aligner; do for corner in SS FF; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level CORNER=$$corner VIEW=$(BUILD)/$$level/$${level}_$$corner.lib \
	    TOLERANCE_PS=$(VIEW_CHECK_TOLERANCE_PS) $(OWN_OPENROAD) scripts/view_check.tcl \
	    > $(OWN_DIR)/view_check_$${level}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in tre_lane tre_aligner; do for corner in SS FF; do \
	  grep -E '^view_check' $(OWN_DIR)/view_check_$${level}_$$corner.log \
	    || { echo "view_check $$level $$corner: no result, see $(OWN_DIR)/view_check_$${level}_$$corner.log"; status=1; }; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "VIEW CHECK PASS"; else echo "VIEW CHECK FAIL"; fi; \
	exit $$status

# FLAT TIMING
# One session for each corner and mode, two at a time. PARASITICS names the
# folder that holds the levels' SPEF, or none for an estimate on plain
# netlists, which ends with exit 3 and is never a pass.
PARASITICS ?= build
FLAT_DIR := $(OWN_DIR)/flat_timing

define flat_session
STAGE=$(STAGE) PARASITICS=$(PARASITICS) CORNER=$(1) MODE=$(2) REPORT_DIR=$(FLAT_DIR) \
  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(STAGE)_$(1)_$(2).log 2>&1
endef

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@worst=0; \
	for mode in func shift; do \
	  $(call flat_session,SS,$$mode) & slow=$$!; \
	  $(call flat_session,FF,$$mode); fast=$$?; \
	  wait $$slow; slow=$$?; \
	  for status in $$slow $$fast; do \
	    if [ $$status -eq 1 ] || { [ $$status -ne 0 ] && [ $$worst -ne 1 ]; }; then worst=$$status; fi; \
	  done; \
	done; \
	for corner in SS FF; do for mode in func shift; do \
	  grep -E '^(Parasitics|Worst|Gated|  |FAIL|flat_timing)' $(FLAT_DIR)/$(STAGE)_$${corner}_$$mode.log; \
	done; done; \
	if [ $$worst -eq 3 ]; then echo "FLAT TIMING NOT FINAL: run without parasitics"; \
	elif [ $$worst -ne 0 ]; then echo "FLAT TIMING FAIL"; \
	else echo "FLAT TIMING PASS"; fi; \
	exit $$worst

# SELF-TEST
# Each check is run on a copy of a database with one fault put in, and
# must fail on it
own-checks-selftest:
	scripts/own_checks_selftest.sh

.PHONY: own-checks own-checks-lane own-checks-aligner own-checks-top flat-timing view-check own-checks-selftest
