ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/lane-rtl/unit
JOBS  ?= 4

SOURCES := $(sort $(wildcard $(ROOT)/rtl/lane/*.sv)) $(sort $(wildcard $(ROOT)/rtl/tre_*.sv)) \
           $(sort $(wildcard $(ROOT)/rtl/macros/*.sv)) $(ROOT)/tb/cells/asap7_cells.sv

run: $(BUILD)/Vtre_lane_tb
	$(BUILD)/Vtre_lane_tb | tee $(BUILD)/run.log
	grep -q '^PASS' $(BUILD)/run.log

$(BUILD)/Vtre_lane_tb: tre_lane_tb.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tre_lane_tb --Mdir $(BUILD) -o Vtre_lane_tb tre_lane_tb.sv $(SOURCES)

# The bench must fail on a lane that ignores keep-first, with a byte that
# leaves with the later value
MUTANT := $(BUILD)/mutant

mutant:
	rm -rf $(MUTANT) && mkdir -p $(MUTANT)/rtl
	cp $(ROOT)/rtl/lane/*.sv $(MUTANT)/rtl/
	sed -i 's/assign l4_take_next = l3_keep & ~(keep_first ? l3_overlap : 32.h0);/assign l4_take_next = l3_keep;/' $(MUTANT)/rtl/tre_lane_pipe.sv
	! cmp -s $(ROOT)/rtl/lane/tre_lane_pipe.sv $(MUTANT)/rtl/tre_lane_pipe.sv
	verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tre_lane_tb --Mdir $(MUTANT)/obj -o Vtre_lane_tb tre_lane_tb.sv \
	  $(MUTANT)/rtl/*.sv $(filter-out $(ROOT)/rtl/lane/%,$(SOURCES))
	$(MUTANT)/obj/Vtre_lane_tb > $(MUTANT)/run.log || true
	grep -m1 'byte .* is .*, expected' $(MUTANT)/run.log

# The row retirement checks must fire on a drain that takes a row under a
# merge or an L3 write, and on drop masks that do not follow the head
RETIRE := $(BUILD)/retire

retire_merge_FILE   := tre_lane_drain.sv
retire_merge_EDIT   := -e 's/assign block = (merge_busy/assign block = (merge_busy \&\& 0/'
retire_merge_EXPECT := while L4 merges into it
retire_fill_FILE    := tre_lane_drain.sv
retire_fill_EDIT    := -e 's/(fill_busy \&\& (fill_bank/(fill_busy \&\& 0 \&\& (fill_bank/'
retire_fill_EXPECT  := while L3 writes kept bytes
retire_drop_FILE    := tre_lane_pipe.sv
retire_drop_EDIT    := -e 's/= take_valid \&\& (take_ctx == \(src\|l2\|l3\)_ctx)/= 0 \&\& take_valid \&\& (take_ctx == \1_ctx)/'
retire_drop_EXPECT  := made complete in slot

retire-mutants: retire-merge retire-fill retire-drop

retire-%:
	rm -rf $(RETIRE)/$* && mkdir -p $(RETIRE)/$*/rtl
	cp $(ROOT)/rtl/lane/*.sv $(RETIRE)/$*/rtl/
	sed -i $(retire_$*_EDIT) $(RETIRE)/$*/rtl/$(retire_$*_FILE)
	! cmp -s $(ROOT)/rtl/lane/$(retire_$*_FILE) $(RETIRE)/$*/rtl/$(retire_$*_FILE)
	verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tre_lane_tb --Mdir $(RETIRE)/$*/obj -o Vtre_lane_tb tre_lane_tb.sv \
	  $(RETIRE)/$*/rtl/*.sv $(filter-out $(ROOT)/rtl/lane/%,$(SOURCES)) > $(RETIRE)/$*/build.log 2>&1 \
	  || { tail -20 $(RETIRE)/$*/build.log; exit 1; }
	$(RETIRE)/$*/obj/Vtre_lane_tb > $(RETIRE)/$*/run.log || true
	grep -m1 '$(retire_$*_EXPECT)' $(RETIRE)/$*/run.log

# The re-open checks must fire on a lane that applies an open during the
# context's run, keeps the old rows complete, stops the run of a context
# whose open waits, or keeps taking beats while an open waits
REOPEN := $(BUILD)/reopen

reopen_apply_FILE   := tre_lane.sv
reopen_apply_EDIT   := -e 's/assign apply_ready = !pipe_busy \&\& !(run_valid \&\& (run_ctx == apply_ctx));/assign apply_ready = !pipe_busy;/'
reopen_apply_EXPECT := OPEN answered in cycle
reopen_rows_FILE    := tre_lane_context.sv
reopen_rows_EDIT    := -e "/epoch_q     <= epoch_q + 4'd1;/{n;s/summary_q   <= '0;/summary_q   <= summary_q;/}"
reopen_rows_EXPECT  := ctx 2 byte .* was never sent
reopen_stop_FILE    := tre_lane_drain.sv
reopen_stop_EDIT    := -e 's/assign take  = run_valid \&\& !block;/assign take  = run_valid \&\& !block \&\& !frozen[run_ctx];/'
reopen_stop_EXPECT  := register access not answered
reopen_hold_FILE    := tre_lane_pipe.sv
reopen_hold_EDIT    := -e 's/assign src_take = src_valid \&\& !hold \&\& !probe_go \&\& advance2;/assign src_take = src_valid \&\& !probe_go \&\& advance2;/'
reopen_hold_EXPECT  := while the OPEN waited

reopen-mutants: reopen-apply reopen-rows reopen-stop reopen-hold

reopen-%:
	rm -rf $(REOPEN)/$* && mkdir -p $(REOPEN)/$*/rtl
	cp $(ROOT)/rtl/lane/*.sv $(REOPEN)/$*/rtl/
	sed -i $(reopen_$*_EDIT) $(REOPEN)/$*/rtl/$(reopen_$*_FILE)
	! cmp -s $(ROOT)/rtl/lane/$(reopen_$*_FILE) $(REOPEN)/$*/rtl/$(reopen_$*_FILE)
	verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tre_lane_tb --Mdir $(REOPEN)/$*/obj -o Vtre_lane_tb tre_lane_tb.sv \
	  $(REOPEN)/$*/rtl/*.sv $(filter-out $(ROOT)/rtl/lane/%,$(SOURCES)) > $(REOPEN)/$*/build.log 2>&1 \
	  || { tail -20 $(REOPEN)/$*/build.log; exit 1; }
	$(REOPEN)/$*/obj/Vtre_lane_tb > $(REOPEN)/$*/run.log || true
	grep -m1 '$(reopen_$*_EXPECT)' $(REOPEN)/$*/run.log

.PHONY: run mutant retire-mutants reopen-mutants
