# CI: sign-off of sources and bench, model tests, lane flow through global
# placement, early sign-off of every level and the floorplan check

SIGNOFF_JOBS ?= 8

ci: ci-function ci-model ci-lane-place ci-early ci-floorplan
	@echo "CI: every step passed"

ci-function:
	signoff run signoff/tre_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-function

ci-early: ci-lane-place
	signoff run signoff/tre_lane.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/tre_lane/3_place.odb --out $(BUILD)/signoff/ci-early-lane
	signoff run signoff/tre_aligner.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/tre_aligner/1_synth.v --out $(BUILD)/signoff/ci-early-aligner
	signoff run signoff/tre_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/tre_top/1_synth.v --out $(BUILD)/signoff/ci-early-top

.PHONY: ci ci-function ci-early
