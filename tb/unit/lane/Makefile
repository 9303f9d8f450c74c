ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/lane-rtl/unit

SOURCES := $(sort $(wildcard $(ROOT)/rtl/lane/*.sv)) $(sort $(wildcard $(ROOT)/rtl/tre_*.sv)) \
           $(sort $(wildcard $(ROOT)/rtl/macros/*.sv)) $(ROOT)/tb/cells/asap7_cells.sv

run: $(BUILD)/Vtre_lane_tb
	$(BUILD)/Vtre_lane_tb | tee $(BUILD)/run.log
	grep -q '^PASS' $(BUILD)/run.log

$(BUILD)/Vtre_lane_tb: tre_lane_tb.sv $(SOURCES)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tre_lane_tb --Mdir $(BUILD) -o Vtre_lane_tb tre_lane_tb.sv $(SOURCES)

# The bench must fail on a lane that ignores keep-first
MUTANT := $(BUILD)/mutant

mutant:
	rm -rf $(MUTANT) && mkdir -p $(MUTANT)/rtl
	cp $(ROOT)/rtl/lane/*.sv $(MUTANT)/rtl/
	sed -i 's/assign l4_take_next = l3_keep & ~(keep_first ? l3_overlap : 32.h0);/assign l4_take_next = l3_keep;/' $(MUTANT)/rtl/tre_lane_pipe.sv
	! cmp -s $(ROOT)/rtl/lane/tre_lane_pipe.sv $(MUTANT)/rtl/tre_lane_pipe.sv
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tre_lane_tb --Mdir $(MUTANT)/obj -o Vtre_lane_tb tre_lane_tb.sv \
	  $(MUTANT)/rtl/*.sv $(filter-out $(ROOT)/rtl/lane/%,$(SOURCES))
	$(MUTANT)/obj/Vtre_lane_tb > $(MUTANT)/run.log || true
	grep -q '^FAIL' $(MUTANT)/run.log

.PHONY: run mutant
