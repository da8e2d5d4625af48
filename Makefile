BUILD ?= build
.DEFAULT_GOAL := synth

.DELETE_ON_ERROR:

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include flow/backend.mk
include flow/top.mk

# early sign-off of each level: constraints and taps on the synthesized netlist, or on a placed DEF that the layout hands in
LANE_EARLY ?= $(LANE_SYNTH)/netlist.v
CODEC_EARLY ?= $(CODEC_SYNTH)/netlist.v
TOP_EARLY ?= $(TOP_SYNTH)/netlist.v

early-lane: $(LANE_EARLY)
	signoff run signoff/sgc_lane.toml -D build=$(BUILD) --early $< --out $(BUILD)/signoff/sgc_lane.early

early-codec: $(CODEC_EARLY)
	signoff run signoff/sgc_codec.toml -D build=$(BUILD) --early $< --out $(BUILD)/signoff/sgc_codec.early

early-top: $(TOP_EARLY)
	signoff run signoff/sgc_top.toml -D build=$(BUILD) --early $< --out $(BUILD)/signoff/sgc_top.early

early: early-lane early-codec early-top

.PHONY: early early-lane early-codec early-top

CI_JOBS ?= 12

# what CI runs on every landing: the sources, benches, coverage and mutants of each level, the lane through global placement with its
# floorplan check, the proof of that netlist, and the early sign-off of every level
ci: layout-ci equivalence-lane-placed early
	for level in sgc_lane sgc_codec sgc_top; do \
	  signoff run signoff/$$level.toml -D build=$(BUILD) -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/$$level.ci || exit 1; \
	done

.PHONY: ci

# the project's test command: the reference model's tests and the vectors it gives, then what CI runs
test-model:
	python3 -m pytest -q tests/model
	python3 tests/gen_cases.py --check

test: test-model ci

.PHONY: test test-model

include checks/checks.mk
