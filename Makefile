BUILD ?= build

# the core clock period of this build, in ps. a build is closed at one period: 909 ps, the 1.1 GHz grade, which also
# serves the 1.0 GHz grade. every tool that reads the constraints takes it from the environment, and sign-off's
# configurations set their own grade's period in their func mode. the file below holds it and is rewritten only when
# it changes, so that a build at another period redoes synthesis and all that follows.
CORE_PERIOD ?= 909
export CORE_PERIOD
CORE_PERIOD_FILE := $(BUILD)/core_period
$(shell mkdir -p $(BUILD) && { test "$$(cat $(CORE_PERIOD_FILE) 2>/dev/null)" = "$(CORE_PERIOD)" || echo $(CORE_PERIOD) > $(CORE_PERIOD_FILE); })

# speed grades that one build is signed off at: each grade's core period in ps and the suffix of its sign-off
# configurations (signoff/sgc_lane.toml at 1.0 GHz, signoff/sgc_lane_1g1.toml at 1.1 GHz)
GRADES := 1g0 1g1
GRADE_PERIOD_1g0 := 1000
GRADE_PERIOD_1g1 := 909
GRADE_SUFFIX_1g0 :=
GRADE_SUFFIX_1g1 := _1g1
GRADE_PERIODS := $(foreach grade,$(GRADES),$(GRADE_PERIOD_$(grade)))

.DEFAULT_GOAL := synth

.DELETE_ON_ERROR:

include tools/tools.mk
include checks/releases.mk
include flow/synth.mk
include flow/layout.mk
include flow/backend.mk
include flow/top.mk

# every level's configurations read the build folder alone
signoff_vars = -D build=$(BUILD)

# early sign-off of each level: constraints and taps on the synthesized netlist, or on a placed DEF that the layout
# hands in
LANE_EARLY ?= $(LANE_SYNTH)/netlist.v
CODEC_EARLY ?= $(CODEC_SYNTH)/netlist.v
TOP_EARLY ?= $(TOP_SYNTH)/netlist.v

# $(call early_run,CONFIGURATION,NETLIST OR DEF)
early_run = signoff run signoff/$(1).toml $(call signoff_vars,$(1)) --early $(2) --out $(BUILD)/signoff/$(1).early

define early_grade
early-lane-$(1): $$(LANE_EARLY)
	$$(call early_run,sgc_lane$(GRADE_SUFFIX_$(1)),$$<)

early-codec-$(1): $$(CODEC_EARLY)
	$$(call early_run,sgc_codec$(GRADE_SUFFIX_$(1)),$$<)

early-top-$(1): $$(TOP_EARLY)
	$$(call early_run,sgc_top$(GRADE_SUFFIX_$(1)),$$<)

early-$(1): early-lane-$(1) early-codec-$(1) early-top-$(1)

.PHONY: early-$(1) early-lane-$(1) early-codec-$(1) early-top-$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call early_grade,$(grade))))

early-lane: $(foreach grade,$(GRADES),early-lane-$(grade))
early-codec: $(foreach grade,$(GRADES),early-codec-$(grade))
early-top: $(foreach grade,$(GRADES),early-top-$(grade))
early: early-lane early-codec early-top

.PHONY: early early-lane early-codec early-top

# the configurations of the 1.1 GHz grade, written from the 1.0 GHz ones
grade-configs:
	$(PYTHON) scripts/grade_configs.py

# fails where a committed configuration of a grade is not the generator's, or differs from its 1.0 GHz base by more than
# the core period
check-grade-configs:
	$(PYTHON) scripts/grade_configs.py --check

.PHONY: grade-configs check-grade-configs

CI_JOBS ?= 12

# what CI runs on every landing: the sources, benches, coverage and mutants of each level, the benches again with the memory gate
# checker bound in (about 40 s), the lane through global placement with its floorplan check, the proof of that netlist and of the
# codec's synthesized one (about 30 s), the grades' configurations, and the early sign-off of every level at both grades.
# then the close command's directed runs, which must fail on release 1.5's sources and pass on rtl/, and the block bench
# on every locked case on rtl/ and on the cases with closes on release 1.5's sources, and the directed runs of the ring
# registers and resets, which must fail on release 1.6's sources and pass on rtl/. these five run side by side, since
# the repairs' runs over power-up states alone take about four minutes.
ci: check-memory-gates check-mutant-proofs layout-ci equivalence-lane-placed equivalence-codec check-grade-configs early
	for level in sgc_lane sgc_codec sgc_top; do \
	  signoff run signoff/$$level.toml -D build=$(BUILD) -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/$$level.ci || exit 1; \
	done
	$(MAKE) -j 5 --output-sync=target close-released close-rtl close-cases repairs-released repairs-rtl

.PHONY: ci

# the project's test command: the reference model's tests and the vectors it gives, then what CI runs
test-model:
	python3 -m pytest -q tests/model
	python3 tests/gen_cases.py --check

test: test-model ci

.PHONY: test test-model

# the whole sign-off from a clean checkout: every level built from rtl/ to GDS, the partitions with their views and
# the top on those very layouts, each signed off, then the project's own checks, every run at both grades on the one
# build. one whole run at a time, since a run of the top takes about 25 GB.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

# $(call signoff_run,CONFIGURATION)
signoff_run = signoff run signoff/$(1).toml $(call signoff_vars,$(1)) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  --out $(BUILD)/signoff/$(1)

# the top of a grade reads the partitions' runs of that grade
define signoff_grade
signoff-lane-$(1): final-lane views-lane
	$$(call signoff_run,sgc_lane$(GRADE_SUFFIX_$(1)))

signoff-codec-$(1): final-codec views-codec
	$$(call signoff_run,sgc_codec$(GRADE_SUFFIX_$(1)))

signoff-top-$(1): final-top
	$$(call signoff_run,sgc_top$(GRADE_SUFFIX_$(1)))

.PHONY: signoff-lane-$(1) signoff-codec-$(1) signoff-top-$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call signoff_grade,$(grade))))

# one grade after the other, the second also where the first fails, and the target fails if either did
define signoff_level
signoff-$(1):
	@failed=""; for grade in $(GRADES); do $$(MAKE) signoff-$(1)-$$$$grade || failed="$$$$failed $$$$grade"; done; \
	  test -z "$$$$failed" || { echo "signoff-$(1) failed at grade$$$$failed"; exit 1; }

.PHONY: signoff-$(1)
endef
$(foreach level,lane codec top,$(eval $(call signoff_level,$(level))))

signoff:
	$(MAKE) signoff-lane
	$(MAKE) signoff-codec
	$(MAKE) signoff-top
	$(MAKE) checks-grades

.PHONY: signoff

include checks/checks.mk
include checks/memory_gates.mk
include tests/close_cases.mk
include checks/close.mk
include checks/repairs.mk
include flow/handoff.mk
include flow/power.mk
include flow/classes.mk
