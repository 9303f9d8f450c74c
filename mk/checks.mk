# SCAN SHIFT
# Each level's netlist is written from its database (SCAN_STAGE, the final
# one unless given) and every chain is flushed in shift mode. The top runs
# with the partitions' own netlists, in three simulations side by side.

SCAN_DIR := $(BUILD)/checks/scan_shift
SCAN_STAGE ?= 6_final

scan-shift-lane scan-shift-aligner scan-shift-top: scan-shift-%:
	python3 scripts/scan_shift.py tre_$* --stage $(SCAN_STAGE)

# The lane runs beside the top's three simulations, which keeps to four threads
scan-shift:
	@mkdir -p $(SCAN_DIR)
	@status=0; \
	python3 scripts/scan_shift.py tre_lane --stage $(SCAN_STAGE) > $(SCAN_DIR)/tre_lane.out 2>&1 & lane=$$!; \
	python3 scripts/scan_shift.py tre_top --stage $(SCAN_STAGE) || status=1; \
	wait $$lane || status=1; \
	cat $(SCAN_DIR)/tre_lane.out; \
	python3 scripts/scan_shift.py tre_aligner --stage $(SCAN_STAGE) || status=1; \
	exit $$status

# RESET SIMULATION
# Four-state RTL simulation of the top from unknown state. RESET_RTL can point
# at another copy of rtl/ with the same folders, and RESET_CELLS at the kit's
# own models of the cells that the RTL instantiates.

RESET_RTL ?= rtl
RESET_CELLS ?= tb/cells/asap7_cells.sv
RESET_DIR := $(BUILD)/checks/reset_sim
RESET_SOURCES = $(foreach folder,. aligner lane top macros,$(sort $(wildcard $(RESET_RTL)/$(folder)/*.sv)))

reset-sim:
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/tre_reset_tb.vvp
	@iverilog -g2012 -o $(RESET_DIR)/tre_reset_tb.vvp -s tre_reset_tb tb/reset/tre_reset_tb.sv \
	  $(RESET_SOURCES) $(RESET_CELLS) > $(RESET_DIR)/iverilog.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(RESET_DIR)/iverilog.log | tail -20; echo "RESET SIM FAIL: iverilog"; exit 1; }
	@vvp -n $(RESET_DIR)/tre_reset_tb.vvp > $(RESET_DIR)/reset_sim.log 2>&1; status=$$?; \
	  grep '^RESET SIM' $(RESET_DIR)/reset_sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET SIM PASS' $(RESET_DIR)/reset_sim.log \
	     || grep -q '^RESET SIM FAIL' $(RESET_DIR)/reset_sim.log; then \
	    echo "reset-sim failed, see $(RESET_DIR)/reset_sim.log"; exit 1; \
	  fi

# KEPT NETS
# The keep-first mismatch register must drive logic in the lane's netlist,
# and the kept buffers of its register block must be there.

KEPT_NETLIST ?= $(BUILD)/tre_lane/1_synth.v

kept-nets:
	@python3 scripts/check_kept_nets.py $(KEPT_NETLIST)

.PHONY: scan-shift scan-shift-lane scan-shift-aligner scan-shift-top reset-sim kept-nets
