# REVISION B CHECKS
# Layers through V0 and M1 of revision B against revision A, and the gates
# that its metal-only change uses, for every level. Revision B's databases
# are under revb/ in the build folder.

REVB_CHECK_DIR := $(BUILD)/checks/revb
# The aligner does not change in revision B, which uses its revision A
# database, so only the lane and the top have a revision B to compare
REVB_LEVELS := tre_lane tre_top
GATE_LIMIT := 30
KLAYOUT_PYTHON := $${PYTHON_EXE:-python3}

revb-xor:
	@mkdir -p $(REVB_CHECK_DIR)
	@status=0; \
	for level in $(REVB_LEVELS); do \
	  $(KLAYOUT_PYTHON) scripts/gds_xor.py $(BUILD)/$$level/6_final.gds $(BUILD)/revb/$$level/6_final.gds \
	    > $(REVB_CHECK_DIR)/$${level}_xor.log 2>&1 || status=1; \
	  cat $(REVB_CHECK_DIR)/$${level}_xor.log; \
	done; \
	exit $$status

# Both changes together: the gates of the lane and the top are summed
revb-gate-count:
	@mkdir -p $(REVB_CHECK_DIR)
	@status=0; \
	python3 scripts/gate_count.py $(foreach level,$(REVB_LEVELS),$(BUILD)/$(level)/6_final.v $(BUILD)/revb/$(level)/6_final.v) \
	  --limit $(GATE_LIMIT) > $(REVB_CHECK_DIR)/gates.log 2>&1 || status=1; \
	cat $(REVB_CHECK_DIR)/gates.log; \
	exit $$status

# SELF-TESTS
# The XOR must pass on the lane's GDS against itself and fail on a copy
# with one cell moved by a site. The gate count must pass on 3 rewired
# spare inputs and fail on 31, and on 16 in each of two levels.
SELFTEST_DIR := $(REVB_CHECK_DIR)/selftest
XOR_GDS ?= $(BUILD)/tre_lane/6_final.gds
GATE_NETLIST ?= $(BUILD)/tre_lane/6_final.v

xor-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@test -f $(XOR_GDS) || { echo "xor-selftest: no GDS $(XOR_GDS)"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/gds_move_cell.py $(XOR_GDS) $(SELFTEST_DIR)/moved.gds
	@$(KLAYOUT_PYTHON) scripts/gds_xor.py $(XOR_GDS) $(XOR_GDS) > $(SELFTEST_DIR)/xor_same.log 2>&1; same=$$?; \
	$(KLAYOUT_PYTHON) scripts/gds_xor.py $(XOR_GDS) $(SELFTEST_DIR)/moved.gds > $(SELFTEST_DIR)/xor_moved.log 2>&1; moved=$$?; \
	cat $(SELFTEST_DIR)/xor_moved.log; \
	status=0; \
	if [ $$same -eq 0 ] && grep -q '^GDS XOR PASS' $(SELFTEST_DIR)/xor_same.log; then \
	  echo "passed   GDS against itself"; \
	else echo "WRONG    GDS against itself (exit $$same)"; tail -5 $(SELFTEST_DIR)/xor_same.log; status=1; fi; \
	if [ $$moved -eq 1 ] && grep -q '^GDS XOR FAIL: [1-9][0-9]* differing' $(SELFTEST_DIR)/xor_moved.log; then \
	  echo "caught   one cell moved by a site (exit $$moved)"; \
	else echo "MISSED   one cell moved by a site (exit $$moved)"; status=1; fi; \
	exit $$status

gate-count-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@test -f $(GATE_NETLIST) || { echo "gate-count-selftest: no netlist $(GATE_NETLIST)"; exit 1; }
	python3 scripts/netlist_rewire_spares.py $(GATE_NETLIST) $(SELFTEST_DIR)/few.v --count 3
	python3 scripts/netlist_rewire_spares.py $(GATE_NETLIST) $(SELFTEST_DIR)/many.v --count 31
	python3 scripts/netlist_rewire_spares.py $(GATE_NETLIST) $(SELFTEST_DIR)/half.v --count 16
	@python3 scripts/gate_count.py $(GATE_NETLIST) $(SELFTEST_DIR)/few.v --limit $(GATE_LIMIT) > $(SELFTEST_DIR)/gates_few.log 2>&1; few=$$?; \
	python3 scripts/gate_count.py $(GATE_NETLIST) $(SELFTEST_DIR)/many.v --limit $(GATE_LIMIT) > $(SELFTEST_DIR)/gates_many.log 2>&1; many=$$?; \
	python3 scripts/gate_count.py $(GATE_NETLIST) $(SELFTEST_DIR)/half.v $(GATE_NETLIST) $(SELFTEST_DIR)/half.v \
	  --limit $(GATE_LIMIT) > $(SELFTEST_DIR)/gates_two.log 2>&1; two=$$?; \
	grep -E '^(Gates used|GATE COUNT)' $(SELFTEST_DIR)/gates_few.log $(SELFTEST_DIR)/gates_many.log $(SELFTEST_DIR)/gates_two.log; \
	status=0; \
	if [ $$few -eq 0 ] && grep -q '^Gates used: 3 ' $(SELFTEST_DIR)/gates_few.log; then \
	  echo "passed   3 spare inputs rewired"; \
	else echo "WRONG    3 spare inputs rewired (exit $$few)"; tail -5 $(SELFTEST_DIR)/gates_few.log; status=1; fi; \
	if [ $$many -eq 1 ] && grep -q '^GATE COUNT FAIL: 31 gates' $(SELFTEST_DIR)/gates_many.log; then \
	  echo "caught   31 spare inputs rewired (exit $$many)"; \
	else echo "MISSED   31 spare inputs rewired (exit $$many)"; tail -5 $(SELFTEST_DIR)/gates_many.log; status=1; fi; \
	if [ $$two -eq 1 ] && grep -q '^GATE COUNT FAIL: 32 gates' $(SELFTEST_DIR)/gates_two.log; then \
	  echo "caught   16 spare inputs rewired in each of two levels (exit $$two)"; \
	else echo "MISSED   16 spare inputs rewired in each of two levels (exit $$two)"; tail -5 $(SELFTEST_DIR)/gates_two.log; status=1; fi; \
	exit $$status

.PHONY: revb-xor revb-gate-count xor-selftest gate-count-selftest
