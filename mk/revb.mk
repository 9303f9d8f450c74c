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

# METAL-ONLY ECO
# Spare cells of the frozen revision A layouts are rewired into revision B.
# The frozen databases are only read here, so their flow rules never run:
# the netlist that the final stage writes beside each database stands for it.
REVB_THREADS ?= 4

$(REVB_DIR)/%/nets.tcl: scripts/revb_logic.py $(BUILD)/%/6_final.v
	@mkdir -p $(@D)
	python3 scripts/revb_logic.py nets $* $(BUILD)/$*/6_final.v $@

define revb_eco_rules
$(REVB_DIR)/$(1)/6_final.odb: flow/eco_revb.tcl flow/eco_revb_route.tcl flow/eco_revb_check.tcl $(FLOW_COMMON) flow/$(1).tcl $(REVB_DIR)/$(1)/nets.tcl $(BUILD)/$(1)/6_final.v $(2)
	@test -f $(BUILD)/$(1)/6_final.odb || { echo "no frozen database $(BUILD)/$(1)/6_final.odb"; exit 1; }
	LEVEL=$(1) START_DIR=$(BUILD)/$(1) OUT_DIR=$(REVB_DIR)/$(1) THREADS=$(REVB_THREADS) $(OPENROAD) flow/eco_revb.tcl \
	  > $(REVB_DIR)/$(1)/eco.log 2>&1 || (tail -20 $(REVB_DIR)/$(1)/eco.log; exit 1)
	@grep '^ECO:' $(REVB_DIR)/$(1)/eco.log

$(REVB_DIR)/$(1)/6_final.spef: $(REVB_DIR)/$(1)/6_final.odb flow/extract.tcl
	LEVEL=$(1) BUILD_DIR=$(REVB_DIR)/$(1) STAGE=6_final SPEF=$$@ THREADS=$(REVB_THREADS) $(OPENROAD) flow/extract.tcl \
	  > $(REVB_DIR)/$(1)/extract.log 2>&1 || (tail -20 $(REVB_DIR)/$(1)/extract.log; exit 1)

# Next state of every register that the rewired nets reach, against the
# synthesized revision B
$(REVB_DIR)/$(1)/equiv.done: $(REVB_DIR)/$(1)/6_final.odb $(REVB_DIR)/$(1)/1_synth_stat.txt scripts/revb_logic.py
	rm -f $$@
	python3 scripts/revb_logic.py equiv $(REVB_DIR)/$(1)/6_final.v $(REVB_DIR)/$(1)/1_synth.v \
	  $(REVB_DIR)/$(1)/eco_map.txt $(REVB_DIR)/$(1)/equiv
	touch $$@
endef

$(eval $(call revb_eco_rules,tre_lane,))
$(eval $(call revb_eco_rules,tre_top,$(REVB_DIR)/tre_lane/6_final.odb))

revb-lane-eco: $(REVB_DIR)/tre_lane/equiv.done $(REVB_DIR)/tre_lane/6_final.spef
revb-top-eco: $(REVB_DIR)/tre_top/equiv.done $(REVB_DIR)/tre_top/6_final.spef

# The proof must fail on a copy of each rewired netlist with one spare
# input tied low
revb-equiv-selftest: $(REVB_DIR)/tre_lane/equiv.done $(REVB_DIR)/tre_top/equiv.done
	@for level in tre_lane tre_top; do \
	  python3 scripts/revb_logic.py selftest $(REVB_DIR)/$$level/6_final.v $(REVB_DIR)/$$level/1_synth.v \
	    $(REVB_DIR)/$$level/eco_map.txt $(REVB_DIR)/$$level/selftest || exit 1; \
	done

.PHONY: revb-lane-eco revb-top-eco revb-equiv-selftest
