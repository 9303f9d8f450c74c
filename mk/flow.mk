# FLOW SETTINGS
FLOW_THREADS ?= 8
OPENROAD := openroad -no_init -exit
YOSYS := yosys -q

tre_lane_RTL ?= rtl/lane
tre_aligner_RTL ?= rtl/aligner
tre_top_RTL ?= rtl/top rtl/lane rtl/aligner
tre_lane_HARDENED :=
tre_aligner_HARDENED :=
tre_top_HARDENED := tre_lane tre_aligner

FLOW_COMMON := flow/kit.tcl
# Levels whose flow has a late ECO round (flow/eco.tcl)
LATE_ECO_LEVELS := tre_top tre_lane
# Levels whose flow has a closing ECO round after the late one
CLOSING_ECO_LEVELS := tre_lane
ABSTRACT_STAGE ?= 6_final
# The partitions' top routing layer, as partition_top_layer in flow/tre_top.tcl
PARTITION_TOP_LAYER := M6

# A stage reruns when the content of its inputs changes. Each stage keeps a
# checksum file that is rewritten only when a checksum differs.
define checksum
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# REPORTS
# $(1) level, $(2) stage, $(3) mode
define report_rules
$(BUILD)/$(1)/reports/$(2)_$(3).sum: flow/report.tcl $$($(1)_SETTINGS) constraints/$(1).sdc $(BUILD)/$(1)/$(2).odb FORCE
	$$(checksum)
$(BUILD)/$(1)/reports/$(2)_$(3).summary: $(BUILD)/$(1)/reports/$(2)_$(3).sum
	$$($(1)_ENV) STAGE=$(2) MODE=$(3) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl \
	  > $(BUILD)/$(1)/reports/$(2)_$(3).log 2>&1 || (tail -20 $(BUILD)/$(1)/reports/$(2)_$(3).log; exit 1)
endef

# A summary with failures stops the target that asked for it
define judge
	@for file in $(1); do \
	  grep -q '^failures 0$$' $$file || { echo "$$file:"; grep '^failure ' $$file; exit 1; }; \
	done
endef

# LEVEL RULES
# $(1) level, $(2) short name
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_ENV := LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(FLOW_THREADS)
$(1)_SETTINGS := $(FLOW_COMMON) flow/$(1).tcl
$(1)_VIEWS := $$(foreach block,$$($(1)_HARDENED),$(BUILD)/$$(block)/$$(block).lef $(BUILD)/$$(block)/$$(block)_SS.lib $(BUILD)/$$(block)/$$(block)_FF.lib $(BUILD)/$$(block)/$$(block)_$(PARTITION_TOP_LAYER).rects $(BUILD)/$$(block)/$$(block)_arc_derates_SS.txt $(BUILD)/$$(block)/$$(block)_arc_derates_FF.txt)
# The partitions' GDS goes into the level's own
$(1)_LAYOUTS := $$(foreach block,$$($(1)_HARDENED),$(BUILD)/$$(block)/6_final.gds)

$$($(1)_DIR)/1_synth.sum: flow/synth.tcl $$($(1)_SETTINGS) $$(sort $$(wildcard rtl/*.sv $$(addsuffix /*.sv,$$($(1)_RTL)))) FORCE
	$$(checksum)
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.sum
	$$($(1)_ENV) RTL_DIRS="$$($(1)_RTL)" $(YOSYS) -l $$($(1)_DIR)/1_synth.log -c flow/synth.tcl

$$($(1)_DIR)/2_1_floorplan.sum: flow/floorplan.tcl flow/scan.tcl $$($(1)_SETTINGS) constraints/$(1).sdc $$($(1)_DIR)/1_synth.v $$($(1)_VIEWS) FORCE
	$$(checksum)
$$($(1)_DIR)/2_1_floorplan.odb: $$($(1)_DIR)/2_1_floorplan.sum
	$$($(1)_ENV) $(OPENROAD) flow/floorplan.tcl > $$($(1)_DIR)/2_1_floorplan.log 2>&1 || (tail -20 $$($(1)_DIR)/2_1_floorplan.log; exit 1)

$$($(1)_DIR)/2_2_pdn.sum: flow/pdn.tcl $$($(1)_SETTINGS) $$($(1)_DIR)/2_1_floorplan.odb FORCE
	$$(checksum)
$$($(1)_DIR)/2_2_pdn.odb: $$($(1)_DIR)/2_2_pdn.sum
	$$($(1)_ENV) $(OPENROAD) flow/pdn.tcl > $$($(1)_DIR)/2_2_pdn.log 2>&1 || (tail -20 $$($(1)_DIR)/2_2_pdn.log; exit 1)

$$($(1)_DIR)/3_1_global.sum: flow/global_place.tcl flow/scan.tcl flow/spares.tcl $$($(1)_SETTINGS) constraints/$(1).sdc $$($(1)_DIR)/2_2_pdn.odb FORCE
	$$(checksum)
$$($(1)_DIR)/3_1_global.odb: $$($(1)_DIR)/3_1_global.sum
	$$($(1)_ENV) $(OPENROAD) flow/global_place.tcl > $$($(1)_DIR)/3_1_global.log 2>&1 || (tail -20 $$($(1)_DIR)/3_1_global.log; exit 1)

$$($(1)_DIR)/3_place.sum: flow/place.tcl $$($(1)_SETTINGS) constraints/$(1).sdc $$($(1)_DIR)/3_1_global.odb FORCE
	$$(checksum)
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.sum
	$$($(1)_ENV) $(OPENROAD) flow/place.tcl > $$($(1)_DIR)/3_place.log 2>&1 || (tail -20 $$($(1)_DIR)/3_place.log; exit 1)

$$($(1)_DIR)/4_cts.sum: flow/cts.tcl flow/clock_gates.tcl flow/port_clocks.tcl $$(if $$($(1)_HARDENED),flow/block_clocks.tcl) flow/scan_reorder.tcl $$($(1)_SETTINGS) constraints/$(1).sdc $$($(1)_DIR)/3_place.odb FORCE
	$$(checksum)
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.sum
	$$($(1)_ENV) $(OPENROAD) flow/cts.tcl > $$($(1)_DIR)/4_cts.log 2>&1 || (tail -20 $$($(1)_DIR)/4_cts.log; exit 1)

$$($(1)_DIR)/5_1_global.sum: flow/global_route.tcl $$($(1)_SETTINGS) constraints/$(1).sdc $$($(1)_DIR)/4_cts.odb FORCE
	$$(checksum)
$$($(1)_DIR)/5_1_global.odb: $$($(1)_DIR)/5_1_global.sum
	$$($(1)_ENV) $(OPENROAD) flow/global_route.tcl > $$($(1)_DIR)/5_1_global.log 2>&1 || (tail -20 $$($(1)_DIR)/5_1_global.log; exit 1)

$$($(1)_DIR)/5_route.sum: flow/route.tcl $$($(1)_SETTINGS) $$($(1)_DIR)/5_1_global.odb FORCE
	$$(checksum)
$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.sum
	$$($(1)_ENV) $(OPENROAD) flow/route.tcl > $$($(1)_DIR)/5_route.log 2>&1 || (tail -20 $$($(1)_DIR)/5_route.log; exit 1)

$$($(1)_DIR)/5_2_eco.sum: flow/eco.tcl flow/eco_route.tcl flow/extract.tcl $$($(1)_SETTINGS) constraints/$(1).sdc $$($(1)_DIR)/5_route.odb FORCE
	$$(checksum)
$$($(1)_DIR)/5_2_eco.odb: $$($(1)_DIR)/5_2_eco.sum
	$$($(1)_ENV) $(OPENROAD) flow/eco.tcl > $$($(1)_DIR)/5_2_eco.log 2>&1 || (tail -20 $$($(1)_DIR)/5_2_eco.log; exit 1)

# A level in LATE_ECO_LEVELS runs a late ECO round on the first round's
# routes, and its final stage starts from that
$$($(1)_DIR)/5_3_eco.sum: flow/eco.tcl flow/eco_skew.tcl flow/clock_gates.tcl flow/eco_route.tcl flow/extract.tcl $$($(1)_SETTINGS) constraints/$(1).sdc $$($(1)_DIR)/5_2_eco.odb FORCE
	$$(checksum)
$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/5_3_eco.sum
	$$($(1)_ENV) ECO_ROUND=2 $(OPENROAD) flow/eco.tcl > $$($(1)_DIR)/5_3_eco.log 2>&1 || (tail -20 $$($(1)_DIR)/5_3_eco.log; exit 1)
# A level in CLOSING_ECO_LEVELS runs a closing round on the late round's
# routes, and its final stage starts from that
$$($(1)_DIR)/5_4_eco.sum: flow/eco.tcl flow/eco_skew.tcl flow/eco_route.tcl flow/extract.tcl $$($(1)_SETTINGS) constraints/$(1).sdc $$($(1)_DIR)/5_3_eco.odb FORCE
	$$(checksum)
$$($(1)_DIR)/5_4_eco.odb: $$($(1)_DIR)/5_4_eco.sum
	$$($(1)_ENV) ECO_ROUND=3 $(OPENROAD) flow/eco.tcl > $$($(1)_DIR)/5_4_eco.log 2>&1 || (tail -20 $$($(1)_DIR)/5_4_eco.log; exit 1)
$(1)_FINAL_INPUT := $$(if $$(filter $(1),$(CLOSING_ECO_LEVELS)),5_4_eco,$$(if $$(filter $(1),$(LATE_ECO_LEVELS)),5_3_eco,5_2_eco))

$$($(1)_DIR)/6_final.sum: flow/finish.tcl $$($(1)_SETTINGS) constraints/$(1).sdc $$($(1)_DIR)/$$($(1)_FINAL_INPUT).odb $$($(1)_LAYOUTS) FORCE
	$$(checksum)
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.sum
	$$($(1)_ENV) FINAL_INPUT=$$($(1)_FINAL_INPUT) $(OPENROAD) flow/finish.tcl > $$($(1)_DIR)/6_final.log 2>&1 || (tail -20 $$($(1)_DIR)/6_final.log; exit 1)
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb

$(call report_rules,$(1),3_1_global,func)
$(call report_rules,$(1),3_1_global,shift)
$(call report_rules,$(1),3_place,func)
$(call report_rules,$(1),3_place,shift)

# Abstract of the level for the top: LEF and one timing view a corner,
# from the final database and its parasitics unless ABSTRACT_STAGE names
# an earlier stage. The top's flow reads SS and FF, its sign-off also TT.
$$($(1)_DIR)/$(1).lef: $$($(1)_DIR)/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	$$($(1)_ENV) CORNER=SS ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) flow/abstract.tcl > $$($(1)_DIR)/abstract_SS.log 2>&1 || (tail -20 $$($(1)_DIR)/abstract_SS.log; exit 1)
$$($(1)_DIR)/$(1)_SS.lib: $$($(1)_DIR)/$(1).lef
# The partition's derated output arrivals against its view's arcs, a file
# a corner beside the view (flow/abstract.tcl)
$$($(1)_DIR)/$(1)_arc_derates_SS.txt: $$($(1)_DIR)/$(1).lef
$$($(1)_DIR)/$(1)_arc_derates_FF.txt: $$($(1)_DIR)/$(1)_FF.lib
# The partition's own wires on its top layer, which the top obstructs
$$($(1)_DIR)/$(1)_$(PARTITION_TOP_LAYER).rects: $$($(1)_DIR)/$(ABSTRACT_STAGE).odb flow/partition_shapes.py
	$(OPENROAD) -python flow/partition_shapes.py $$< $(PARTITION_TOP_LAYER) $$@ > $$($(1)_DIR)/partition_shapes.log 2>&1 || (tail -20 $$($(1)_DIR)/partition_shapes.log; exit 1)
$$($(1)_DIR)/$(1)_FF.lib: $$($(1)_DIR)/$(ABSTRACT_STAGE).odb flow/abstract.tcl $$($(1)_DIR)/$(1).lef
	$$($(1)_ENV) CORNER=FF ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) flow/abstract.tcl > $$($(1)_DIR)/abstract_FF.log 2>&1 || (tail -20 $$($(1)_DIR)/abstract_FF.log; exit 1)
$$($(1)_DIR)/$(1)_TT.lib: $$($(1)_DIR)/$(ABSTRACT_STAGE).odb flow/abstract.tcl $$($(1)_DIR)/$(1).lef
	$$($(1)_ENV) CORNER=TT ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) flow/abstract.tcl > $$($(1)_DIR)/abstract_TT.log 2>&1 || (tail -20 $$($(1)_DIR)/abstract_TT.log; exit 1)

$(2)-synth: $$($(1)_DIR)/1_synth.v
$(2)-floorplan: $$($(1)_DIR)/2_1_floorplan.odb
$(2)-pdn: $$($(1)_DIR)/2_2_pdn.odb
$(2)-global: $$($(1)_DIR)/3_1_global.odb
$(2)-place: $$($(1)_DIR)/reports/3_place_func.summary $$($(1)_DIR)/reports/3_place_shift.summary
	@cat $$^
$(2)-abstract: $$($(1)_DIR)/$(1).lef $$($(1)_DIR)/$(1)_SS.lib $$($(1)_DIR)/$(1)_FF.lib $$($(1)_DIR)/$(1)_TT.lib $$($(1)_DIR)/$(1)_$(PARTITION_TOP_LAYER).rects
$(2)-cts: $$($(1)_DIR)/4_cts.odb
$(2)-groute: $$($(1)_DIR)/5_1_global.odb
# Global route of the tree stage with its overflow kept, for the congestion map
$(2)-groute-trial: $$($(1)_DIR)/4_cts.odb flow/groute_trial.tcl
	$$($(1)_ENV) $(OPENROAD) flow/groute_trial.tcl > $$($(1)_DIR)/5_1_trial.log 2>&1 || (tail -20 $$($(1)_DIR)/5_1_trial.log; exit 1)
	@grep -A12 'Final congestion report' $$($(1)_DIR)/5_1_trial.log
$(2)-route: $$($(1)_DIR)/5_route.odb
$(2)-eco: $$($(1)_DIR)/5_2_eco.odb
$(2)-eco-late: $$($(1)_DIR)/5_3_eco.odb
$(2)-eco-closing: $$($(1)_DIR)/5_4_eco.odb
$(2)-final: $$($(1)_DIR)/6_final.gds
	@cat $$($(1)_DIR)/reports/6_final.summary
$(2)-check: $$($(1)_DIR)/3_place.odb
	$$($(1)_ENV) STAGE=3_place $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-global $(2)-place $(2)-abstract $(2)-check $(2)-cts $(2)-groute $(2)-groute-trial $(2)-route $(2)-eco $(2)-eco-late $(2)-eco-closing $(2)-final
endef

$(eval $(call level_rules,tre_lane,lane))
$(eval $(call level_rules,tre_aligner,aligner))
$(eval $(call level_rules,tre_top,top))

# PLACEMENT OF EVERY LEVEL
place: lane-place aligner-place top-place

# CI
# The lane goes through global placement only, then the checks must pass
CI_LANE_REPORTS := $(BUILD)/tre_lane/reports/3_1_global_func.summary $(BUILD)/tre_lane/reports/3_1_global_shift.summary

ci-lane-place: $(CI_LANE_REPORTS)
	$(call judge,$(CI_LANE_REPORTS))
	$(tre_lane_ENV) STAGE=3_1_global $(OPENROAD) scripts/check_floorplan.tcl

ci-floorplan: ci-lane-place

FORCE:

.PHONY: place ci-lane-place ci-floorplan FORCE
