# SIGN-OFF
# Every level from its RTL to GDS, then the sign-off command on each level,
# revision B of the changed levels with its own checks, and our own checks. The partitions are built side by side, the top on
# their final abstracts. Any failure is reported at the end and fails the
# target, after every step has run. The lane runs at 8 threads and the
# aligner at 4, side by side, and the top, which runs alone, at 10 threads
# to its global route and at 12 from detailed routing on: the counts of the
# runs recorded in runs/, since placement and routing repeat exactly only
# at the same count.

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_RUN_JOBS ?= 8

signoff-partitions:
	@status=0; \
	$(MAKE) --no-print-directory lane-final FLOW_THREADS=8 > $(BUILD)/signoff-lane.out 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory aligner-final FLOW_THREADS=4 || status=1; \
	wait $$lane || { status=1; tail -20 $(BUILD)/signoff-lane.out; }; \
	exit $$status

signoff-top: signoff-partitions
	$(MAKE) --no-print-directory lane-abstract aligner-abstract FLOW_THREADS=4
	$(MAKE) --no-print-directory top-groute FLOW_THREADS=10
	$(MAKE) --no-print-directory top-final FLOW_THREADS=12

signoff-levels: signoff-top
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for level in tre_lane tre_aligner tre_top; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_RUN_JOBS) --out $(SIGNOFF_DIR)/$$level \
	    > $(SIGNOFF_DIR)-$$level.log 2>&1 || status=1; \
	  tail -3 $(SIGNOFF_DIR)-$$level.log; \
	done; \
	exit $$status

# Revision B: the metal-only ECO of the lane and then the top on the frozen
# revision A databases, the frozen-layer XOR and the gate count, and the
# sign-off command on each changed level. The aligner does not change, so
# its revision B is its revision A database and sign-off.
REVB_SIGNOFF_LEVELS := tre_lane tre_top

signoff-revb: signoff-top
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	$(MAKE) --no-print-directory revb-lane-eco revb-top-eco || status=1; \
	$(MAKE) --no-print-directory revb-xor || status=1; \
	$(MAKE) --no-print-directory revb-gate-count || status=1; \
	for level in $(REVB_SIGNOFF_LEVELS); do \
	  signoff run signoff/$${level}_revb.toml -j $(SIGNOFF_RUN_JOBS) --out $(SIGNOFF_DIR)/$${level}_revb \
	    > $(SIGNOFF_DIR)-$${level}_revb.log 2>&1 || status=1; \
	  tail -3 $(SIGNOFF_DIR)-$${level}_revb.log; \
	done; \
	exit $$status

signoff: signoff-top
	@status=0; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	$(MAKE) --no-print-directory signoff-revb || status=1; \
	$(MAKE) --no-print-directory own-checks STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory flat-timing STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory view-check || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory kept-nets || status=1; \
	if [ $$status -eq 0 ]; then echo "SIGN-OFF: every level and check passed"; \
	else echo "SIGN-OFF: some level or check failed, see above"; fi; \
	exit $$status

.PHONY: signoff signoff-partitions signoff-top signoff-levels signoff-revb
