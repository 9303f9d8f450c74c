# TOP-LEVEL TESTBENCH

SIM_DIR       ?= $(BUILD)/sim
SIM_PERIOD_NS := 0.941
SIM_RUNS      := workload one_context gaps overlap window malformed stalls latency duplicate reopen reopen_drain \
                 reopen_queued resets registers spill_stall apply_rate run_end_eor fill_full reset_answer
SIM_TB        := tb/tre_tb_pkg.sv tb/tre_tb.sv
SIM_DESIGN    ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/macros/*.sv)) \
                 $(sort $(wildcard rtl/aligner/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
                 $(sort $(wildcard rtl/top/*.sv)) tb/cells/asap7_cells.sv

$(SIM_DIR)/verilator/Vtre_tb: $(SIM_TB) $(SIM_DESIGN)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tre_tb \
	  -Mdir $(SIM_DIR)/verilator -o Vtre_tb $(SIM_TB) $(SIM_DESIGN) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/verilator.log; exit 1; }

# A run passes when its last line, after Verilator's own report, is BENCH PASS
# and nothing failed before it
sim: $(SIM_DIR)/verilator/Vtre_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/Vtre_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$$error' $(SIM_DIR)/$$run.log; then \
	    printf '%-14s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-14s FAIL %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 -E 'BENCH FAIL|%Error|Assertion' $(SIM_DIR)/$$run.log)"; \
	    failed=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(SIM_DIR)/workload.log || true; \
	exit $$failed

.PHONY: sim
