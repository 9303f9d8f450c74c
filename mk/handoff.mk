# HAND-OFF
# GDS, LEF with a summary of its pins, Liberty and SPEF at SS, TT and FF,
# netlist, scan chain map and the SDC of each mode, for every level of one
# revision. Revision a is the build itself, revision b its databases under
# revb/. The final databases are read through links in the work folder, so
# that make never walks the flow's rules behind them: a missing database
# of revision a is built, one that exists is taken as it is.

REVISION ?= a
HANDOFF_LEVELS := tre_lane tre_aligner tre_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 3
HANDOFF_SOURCE_a := $(BUILD)
HANDOFF_SOURCE_b := $(BUILD)/revb
HANDOFF_SOURCE = $(or $(HANDOFF_SOURCE_$(REVISION)),$(error REVISION must be a or b, not $(REVISION)))
HANDOFF_DIR := $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK := $(BUILD)/handoff-work/$(REVISION)

# Copies files of a level from the source folder where the first is there
# and newer than the final database, and fails otherwise
reuse = [ -f $(HANDOFF_SOURCE)/$(1)/$(2) ] && [ $(HANDOFF_SOURCE)/$(1)/$(2) -nt $(HANDOFF_SOURCE)/$(1)/6_final.odb ] \
  && cp $(addprefix $(HANDOFF_SOURCE)/$(1)/,$(2) $(3)) $(@D)/ && echo "Reused $(HANDOFF_SOURCE)/$(1)/$(2)"

# $(1) level, $(2) short name
define handoff_rules
$(1)_HANDOFF_FILES := $(1).gds $(1).v $(1).lef $(1)_pins.txt $(1)_scan_chains.txt \
  $$(foreach corner,$(HANDOFF_CORNERS),$(1)_$$(corner).lib $(1)_$$(corner).spef $(1)_latency_$$(corner).txt) \
  $$(foreach mode,$(HANDOFF_MODES),$(1)_$$(mode).sdc) \
  $$(if $$(filter $(1),$$(tre_top_HARDENED)),$(1)_$(PARTITION_TOP_LAYER).rects)
$(1)_HANDOFF_VIEWS := $$(foreach block,$$($(1)_HARDENED),$(HANDOFF_DIR)/$$(block)/$$(block).lef \
  $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$$(block)/$$(block)_$$(corner).lib $(HANDOFF_DIR)/$$(block)/$$(block)_latency_$$(corner).txt))
$(1)_HANDOFF_ENV := LEVEL=$(1) INPUT_DIR=$(HANDOFF_WORK)/$(1) VIEWS_DIR=$(HANDOFF_DIR) OUTPUT_DIR=$(HANDOFF_WORK)/$(1) THREADS=$(HANDOFF_THREADS)
$(1)_VIEWS_COMMAND = $$(if $$($(1)_HARDENED),$$($(1)_HANDOFF_ENV) VIEW=lib CORNER=$$* $(OPENROAD) scripts/handoff_views.tcl,LEVEL=$(1) BUILD_DIR=$(HANDOFF_WORK)/$(1) THREADS=$(HANDOFF_THREADS) CORNER=$$* ABSTRACT_STAGE=6_final $(OPENROAD) flow/abstract.tcl)

# Final files of the level
$(HANDOFF_WORK)/$(1)/6_final.odb $(HANDOFF_WORK)/$(1)/$(1).gds $(HANDOFF_WORK)/$(1)/$(1).v &:
	@mkdir -p $$(@D)
	@if [ ! -f $(HANDOFF_SOURCE)/$(1)/6_final.odb ] || [ ! -f $(HANDOFF_SOURCE)/$(1)/6_final.gds ] \
	  || [ ! -f $(HANDOFF_SOURCE)/$(1)/6_final.v ]; then \
	  if [ $(REVISION) = a ]; then $(MAKE) --no-print-directory $(2)-final; \
	  else echo "handoff: no final database of $(1) in $(HANDOFF_SOURCE)/$(1)"; exit 1; fi; \
	fi
	ln -sfn $$(abspath $(HANDOFF_SOURCE)/$(1)/6_final.odb) $(HANDOFF_WORK)/$(1)/6_final.odb
	ln -sfn $$(abspath $(HANDOFF_SOURCE)/$(1)/6_final.gds) $(HANDOFF_WORK)/$(1)/$(1).gds
	ln -sfn $$(abspath $(HANDOFF_SOURCE)/$(1)/6_final.v) $(HANDOFF_WORK)/$(1)/$(1).v

# The finish stage's extraction where it is newer than the database. The
# link keeps the time of the source, so nothing newer may be a prerequisite.
$(HANDOFF_WORK)/$(1)/6_final.spef: $(HANDOFF_WORK)/$(1)/6_final.odb | $$($(1)_HANDOFF_VIEWS)
	@rm -f $$@
	@source=$(HANDOFF_SOURCE)/$(1); \
	if [ -f $$$$source/6_final.spef ] && [ $$$$source/6_final.spef -nt $$$$source/6_final.odb ]; then \
	  ln -sfn $$(abspath $(HANDOFF_SOURCE)/$(1)/6_final.spef) $$@; \
	else \
	  $$($(1)_HANDOFF_ENV) VIEW=spef $(OPENROAD) scripts/handoff_views.tcl > $$(@D)/spef.log 2>&1 \
	    || { tail -20 $$(@D)/spef.log; exit 1; }; \
	fi

# The scan chains as the clock tree stage left them
$(HANDOFF_WORK)/$(1)/$(1)_scan_chains.txt: $(HANDOFF_WORK)/$(1)/6_final.odb
	@test -f $(HANDOFF_SOURCE)/$(1)/4_cts_scan_chains.txt \
	  || { echo "handoff: no scan chain map $(HANDOFF_SOURCE)/$(1)/4_cts_scan_chains.txt"; exit 1; }
	cp $(HANDOFF_SOURCE)/$(1)/4_cts_scan_chains.txt $$@

# Abstract and timing model of each corner. A partition's come from the
# build where they are newer than its database, else from flow/abstract.tcl
# as the flow writes them. The top's come from scripts/handoff_views.tcl
# on the partitions' views of the same revision.
$(HANDOFF_WORK)/$(1)/$(1).lef $(HANDOFF_WORK)/$(1)/$(1)_latency_SS.txt: $(HANDOFF_WORK)/$(1)/$(1)_SS.lib
$(HANDOFF_WORK)/$(1)/$(1)_latency_TT.txt: $(HANDOFF_WORK)/$(1)/$(1)_TT.lib
$(HANDOFF_WORK)/$(1)/$(1)_latency_FF.txt: $(HANDOFF_WORK)/$(1)/$(1)_FF.lib
$(HANDOFF_WORK)/$(1)/$(1)_%.lib: $(HANDOFF_WORK)/$(1)/6_final.odb $(HANDOFF_WORK)/$(1)/6_final.spef constraints/$(1).sdc \
    $$(if $$($(1)_HARDENED),scripts/handoff_views.tcl,flow/abstract.tcl) $$($(1)_HANDOFF_VIEWS)
	@rm -f $$@ $$(@D)/$(1)_latency_$$*.txt $$(if $$(filter SS,$$*),$$(@D)/$(1).lef)
	@$$(call reuse,$(1),$(1)_$$*.lib,$(1)_latency_$$*.txt $$(if $$(filter SS,$$*),$(1).lef)) \
	  || $$($(1)_VIEWS_COMMAND) > $$(@D)/views_$$*.log 2>&1 || { tail -20 $$(@D)/views_$$*.log; exit 1; }

# Signal pins by bus and edge, and the supply pins
$(HANDOFF_WORK)/$(1)/$(1)_pins.txt: $(HANDOFF_WORK)/$(1)/$(1).lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $$< > $$@ || { rm -f $$@; exit 1; }

$(HANDOFF_WORK)/$(1)/$(1)_$(PARTITION_TOP_LAYER).rects: $(HANDOFF_WORK)/$(1)/6_final.odb flow/partition_shapes.py
	@rm -f $$@
	@$$(call reuse,$(1),$$(@F)) || \
	  $(OPENROAD) -python flow/partition_shapes.py $$< $(PARTITION_TOP_LAYER) $$@ > $$(@D)/rects.log 2>&1 \
	  || { tail -20 $$(@D)/rects.log; exit 1; }

# Constraints of each mode as one SDC, with the port budgets' reference
# register picked on the extracted wires
$(HANDOFF_WORK)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/6_final.odb $(HANDOFF_WORK)/$(1)/6_final.spef constraints/$(1).sdc \
    scripts/handoff_views.tcl $$($(1)_HANDOFF_VIEWS)
	$$($(1)_HANDOFF_ENV) VIEW=sdc MODE=$$* $(OPENROAD) scripts/handoff_views.tcl > $$(@D)/sdc_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/sdc_$$*.log; exit 1; }

$(HANDOFF_WORK)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1)/6_final.spef
	ln -sfn 6_final.spef $$@

$(2)-handoff: $$(addprefix $(HANDOFF_DIR)/$(1)/,$$($(1)_HANDOFF_FILES))

.SECONDARY: $$(addprefix $(HANDOFF_WORK)/$(1)/,$$($(1)_HANDOFF_FILES))

.PHONY: $(2)-handoff
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level),$(patsubst tre_%,%,$(level)))))

$(HANDOFF_DIR)/%: $(HANDOFF_WORK)/%
	@mkdir -p $(@D)
	cp $< $@

handoff: $(foreach level,$(HANDOFF_LEVELS),$(patsubst tre_%,%,$(level))-handoff)
	@cd $(HANDOFF_DIR) && ls -l */

.PHONY: handoff
