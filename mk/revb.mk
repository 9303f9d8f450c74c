# REVISION B
# Revision B is the tree with the patches in eco/ applied to a copy under
# the build folder. rtl/ stays revision A.

REVB_DIR     := $(BUILD)/revb
REVB_TREE    := $(REVB_DIR)/tree
# The revision B bench is written against the bench that bench_status.patch
# leaves, so it goes last
REVB_BENCH   := eco/bench_revb.patch
REVB_PATCHES := $(filter-out $(REVB_BENCH),$(sort $(wildcard eco/*.patch))) $(wildcard $(REVB_BENCH))
REVB_RUNS    := grant_hold mismatch_flag revb_resets
REVB_COPY    := rtl tb constraints
REVB_INPUTS  := $(shell find $(REVB_COPY) -type f)

# A hunk that lands with an offset or fuzz counts as a failure, because it
# means revision A has moved under the patch
$(REVB_DIR)/tree.done: $(REVB_PATCHES) $(REVB_INPUTS) mk/revb.mk
	$(if $(REVB_PATCHES),,$(error no patch in eco/))
	rm -rf $(REVB_TREE) $@
	mkdir -p $(REVB_TREE)
	cp -r $(REVB_COPY) $(REVB_TREE)/
	@for file in $(REVB_PATCHES); do \
	  log=$(REVB_DIR)/$$(basename $$file .patch).log; \
	  echo "patch -p1 < $$file"; \
	  patch -d $(REVB_TREE) -p1 -F 0 --forward --batch --no-backup-if-mismatch -r - < $$file > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|failed|reject|skip|ignor|reversed' $$log; then \
	    cat $$log; echo "$$file does not apply cleanly to revision A"; exit 1; \
	  fi; \
	done
	touch $@

revb-tree: $(REVB_DIR)/tree.done

# The lane and the top through the flow's synthesis script, run inside the
# tree so that it reads revision B's rtl/
$(REVB_DIR)/%/1_synth_stat.txt: $(REVB_DIR)/tree.done flow/synth.tcl $(FLOW_COMMON) flow/%.tcl
	ln -sfn $(CURDIR)/flow $(REVB_TREE)/flow
	mkdir -p $(REVB_DIR)/$*
	cd $(REVB_TREE) && LEVEL=$* BUILD_DIR=$(abspath $(REVB_DIR))/$* THREADS=$(FLOW_THREADS) RTL_DIRS="$($*_RTL)" \
	  $(YOSYS) -l $(abspath $(REVB_DIR))/$*/1_synth.log -c flow/synth.tcl

revb-synth: lane-synth top-synth $(REVB_DIR)/tre_lane/1_synth_stat.txt $(REVB_DIR)/tre_top/1_synth_stat.txt
	@for level in tre_lane tre_top; do \
	  printf '%-9s cells A %s B %s\n' $$level \
	    $$(awk '/ cells$$/ {print $$1; exit}' $(BUILD)/$$level/1_synth_stat.txt) \
	    $$(awk '/ cells$$/ {print $$1; exit}' $(REVB_DIR)/$$level/1_synth_stat.txt); \
	done

# The top-level bench with its own rules, run inside the patched tree, with
# the revision A runs followed by those of revision B
sim-revb: $(REVB_DIR)/tree.done
	$(MAKE) --no-print-directory -C $(REVB_TREE) -f $(CURDIR)/mk/sim.mk SHELL=$(SHELL) \
	  SIM_DIR=$(abspath $(REVB_DIR))/sim SIM_RUNS="$(SIM_RUNS) $(REVB_RUNS)" sim

.PHONY: revb-tree revb-synth sim-revb
