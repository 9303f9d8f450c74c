# UNIT BENCHES
# Each partition's own bench, and the top's benches of its ring node, merge
# and steer units

UNIT_BUILD := $(BUILD)/unit
UNIT_COMMON := rtl/tre_clock_gate.sv rtl/tre_keep_buf.sv rtl/tre_reset_sync.sv rtl/tre_sync.sv tb/cells/asap7_cells.sv
UNIT_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

tb_tre_top_merge_FILES := rtl/top/tre_top_merge.sv rtl/top/tre_top_queue.sv
tb_tre_top_ring_FILES := rtl/top/tre_ring_node.sv rtl/top/tre_top_regs.sv rtl/top/tre_top_reset.sv
tb_tre_top_steer_FILES := rtl/top/tre_top_ingress.sv rtl/top/tre_top_steer.sv rtl/top/tre_top_reset.sv

unit: unit-lane unit-aligner unit-top

unit-lane:
	$(MAKE) -C tb/unit/lane run

unit-aligner:
	sh tb/unit/aligner/run.sh

unit-top: unit-top-tb_tre_top_merge unit-top-tb_tre_top_ring unit-top-tb_tre_top_steer

unit-top-%:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module $* -Mdir $(UNIT_BUILD)/$* tb/unit/top/$*.sv $($*_FILES) $(UNIT_COMMON) > $(UNIT_BUILD)/$*.build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$*.build.log; exit 1; }
	$(UNIT_BUILD)/$*/V$* > $(UNIT_BUILD)/$*.log 2>&1 || true
	grep -q "^PASS $*" $(UNIT_BUILD)/$*.log || { grep -m5 "ERROR\|FAIL" $(UNIT_BUILD)/$*.log; exit 1; }
	@echo "PASS $*"

.PHONY: unit unit-lane unit-aligner unit-top
