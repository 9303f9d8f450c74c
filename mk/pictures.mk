# PICTURES
# Global-routing congestion map of a level, drawn from the guides and track
# grids of its database. The picture goes to runs/ for the run records, the
# gcell table and the log stay in the build folder.

PICTURES_DIR := $(BUILD)/pictures
CONGESTION_STAGE ?= 5_1_global

congestion-map-lane congestion-map-aligner congestion-map-top: congestion-map-%:
	@mkdir -p $(PICTURES_DIR) runs
	@LEVEL=tre_$* BUILD_DIR=$(BUILD)/tre_$* STAGE=$(CONGESTION_STAGE) OUT=$(PICTURES_DIR)/tre_$*_congestion \
	  $(OPENROAD) scripts/congestion_map.tcl > $(PICTURES_DIR)/tre_$*_congestion.log 2>&1 \
	  || { grep -m1 '^congestion_map:' $(PICTURES_DIR)/tre_$*_congestion.log || tail -5 $(PICTURES_DIR)/tre_$*_congestion.log; exit 1; }
	@grep -E '^(GCell grid|Guides on|Wrote)' $(PICTURES_DIR)/tre_$*_congestion.log
	python3 scripts/congestion_map.py $(PICTURES_DIR)/tre_$*_congestion.csv \
	  --outlines $(PICTURES_DIR)/tre_$*_congestion_outlines.csv --png runs/tre_$*_congestion.png

.PHONY: congestion-map-lane congestion-map-aligner congestion-map-top

# Layout picture of a level's final DEF, for the README and runs/, with the
# partitions, the memories, the level's own cells and its signal routing.
# The top's memories are taken from the partitions' own final DEFs, so those
# and the partitions' abstracts must be in the build folder too. It needs the
# Python that has the klayout module, named by PYTHON_EXE.
layout-picture-lane layout-picture-aligner layout-picture-top: layout-picture-%:
	@mkdir -p runs
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD) tre_$* runs/tre_$*_layout.png --width 700

.PHONY: layout-picture-lane layout-picture-aligner layout-picture-top

# Static IR drop maps of a level's sign-off run, one for each net, over the
# outlines of its final database. Blocks and macros show as a single node at
# their centre, drawn as a small square.
IR_DIR ?= $(BUILD)/signoff/tre_$*/ir
IR_PICTURE_DIR ?= runs
IR_SUPPLY ?= 0.7
IR_MAX_PCT ?= 1.5

ir-map-lane ir-map-aligner ir-map-top: ir-map-%:
	@mkdir -p $(PICTURES_DIR) $(IR_PICTURE_DIR)
	@LEVEL=tre_$* DATABASE=$(BUILD)/tre_$*/6_final.odb OUT=$(PICTURES_DIR)/tre_$*_outlines.csv \
	  $(OPENROAD) scripts/outlines.tcl > $(PICTURES_DIR)/tre_$*_outlines.log 2>&1 \
	  || { grep -m1 '^outlines:' $(PICTURES_DIR)/tre_$*_outlines.log || tail -5 $(PICTURES_DIR)/tre_$*_outlines.log; exit 1; }
	python3 scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv $(IR_SUPPLY) $(IR_SUPPLY) $(IR_PICTURE_DIR)/tre_$*_ir_VDD.png \
	  --outlines $(PICTURES_DIR)/tre_$*_outlines.csv --max $(IR_MAX_PCT)
	python3 scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv 0 $(IR_SUPPLY) $(IR_PICTURE_DIR)/tre_$*_ir_VSS.png \
	  --outlines $(PICTURES_DIR)/tre_$*_outlines.csv --max $(IR_MAX_PCT)

.PHONY: ir-map-lane ir-map-aligner ir-map-top
