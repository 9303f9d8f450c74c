# CI
# Sign-off of sources, bench, coverage and mutants, the reference-model
# tests, every run of the top-level testbench, the unit benches, the
# four-state reset simulation, the lane through global placement with its
# checks and kept nets, and early sign-off of every level
#
# Sign-off takes at most 12 bench runs, so the runs beyond them
# (reopen_drain and reopen_queued) come from make sim.

SIGNOFF_JOBS ?= 8

ci: ci-model ci-function sim unit reset-sim ci-lane-place ci-kept-nets ci-early
	@echo "CI: every step passed"

ci-model: model-test

ci-function:
	signoff run signoff/tre_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci-early: ci-lane-place aligner-synth top-synth
	signoff run signoff/tre_lane.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/tre_lane/3_1_global.odb --out $(BUILD)/signoff/ci-early-lane
	signoff run signoff/tre_aligner.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/tre_aligner/1_synth.v --out $(BUILD)/signoff/ci-early-aligner
	signoff run signoff/tre_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/tre_top/1_synth.v --out $(BUILD)/signoff/ci-early-top

ci-kept-nets: ci-lane-place
	$(MAKE) kept-nets

.PHONY: ci ci-model ci-function ci-kept-nets ci-early
