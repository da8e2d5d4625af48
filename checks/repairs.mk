# directed runs of the ring registers and resets: each must fail on release 1.6's sources and pass on rtl/ and on the
# final netlists, at both grades' periods
REPAIRS_DIR ?= $(BUILD)/repairs
REPAIRS_BENCH := tb/sgc_top_repairs_tb.sv
REPAIRS_LANE_BENCH := tb/sgc_lane_directed_tb.sv
REPAIRS_CHECKER := tb/handshake_stable_check.sv tb/handshake_stable_binds.sv
REPAIRS_PERIODS ?= 1.0 0.909
REPAIRS_TIMEOUT := timeout 300

# each run is LEVEL/TEST, or LEVEL/TEST:FIRST-LAST over random power-up states drawn from those seeds. copy_reset
# takes the handshake data checker on the sources, which a netlist has no handshake to bind it to. the four-state
# power_up runs pass on release 1.6, whose fault needs a power-up state with a request raised, so the released
# set leaves them out.
REPAIRS_RUNS := top/seed_reset top/track_closed top/track_reset top/copy_reset top/power_up:1-128 \
  top/power_up_ring_held:1-48 top/reset_write lane/seed_reset lane/power_up:1-160 lane/power_up_ring_held:1-128 \
  lane/reset_write
REPAIRS_FOUR_STATE_RUNS := top/power_up lane/power_up

# at gate level a power-up state of the block takes about 30 s, so the netlists take fewer of them
REPAIRS_NETLIST_RUNS := $(filter-out %:1-160 %:1-128 %:1-48,$(REPAIRS_RUNS)) top/power_up:1-6 top/power_up_ring_held:1-6 \
  lane/power_up:1-16 lane/power_up_ring_held:1-16

REPAIRS_RTL = $(CHECK_RTL_sgc_top)
REPAIRS_LANE_RTL = $(CHECK_RTL_sgc_lane)
REPAIRS_RELEASED_RTL = $(call rtl_1_6,$(CHECK_RTL_sgc_top))
REPAIRS_RELEASED_LANE_RTL = $(call rtl_1_6,$(CHECK_RTL_sgc_lane))

REPAIRS_NETLIST_sgc_top ?= $(BUILD)/sgc_top/layout/6_final.v
REPAIRS_NETLIST_sgc_codec ?= $(BUILD)/sgc_codec/layout/6_final.v
REPAIRS_NETLIST_sgc_lane ?= $(BUILD)/sgc_lane/layout/6_final.v
REPAIRS_CELL_MODELS ?= $(CHECK_CELL_MODELS)
REPAIRS_NETLISTS = $(REPAIRS_NETLIST_sgc_top) $(REPAIRS_NETLIST_sgc_codec) $(REPAIRS_NETLIST_sgc_lane) $(CHECK_RAMS)
REPAIRS_LANE_NETLISTS = $(REPAIRS_NETLIST_sgc_lane) ram/fakeram7_64x256.sv ram/fakeram_256x64.sv

# $(call repairs_runs,SET,RUNS,TOP SOURCES,LANE SOURCES,CHECKER,CELL MODELS,MUST)
# every run at every period, each log in $(REPAIRS_DIR)/SET; MUST is pass or fail. a run over power-up states
# fails when one of them fails, so a run that must fail stops at its first failing state. a simulation without a
# verdict line counts as neither, and so does its run.
define repairs_runs
@mkdir -p $(REPAIRS_DIR)/$(1)
@wrong=""; for period in $(REPAIRS_PERIODS); do for run in $(2); do \
  level=$${run%%/*}; spec=$${run#*/}; test=$${spec%%:*}; seeds=none; \
  case $$spec in *:*) range=$${spec#*:}; seeds=$$(seq $${range%-*} $${range#*-});; esac; \
  name=$${level}_$$(echo $$spec | tr ':' '_')_$$period; \
  checker=""; if [ $$test = copy_reset ]; then checker="$(5)"; fi; \
  verdict=pass; runs=0; failed=0; message=""; \
  for seed in $$seeds; do \
    log=$(REPAIRS_DIR)/$(1)/$$name$$([ $$seed = none ] || echo _$$seed).log; \
    start=""; if [ $$seed != none ]; then start="$(call random_start,$$seed,sgc_$$level) +start=$$seed"; fi; \
    if [ $$level = top ]; then \
      $(REPAIRS_TIMEOUT) $(call simulate,sgc_top_repairs_tb,,$(3) $(REPAIRS_BENCH) $$checker $$start,$(6),\
        test=$$test period_ns=$$period) > $$log 2>&1; status=$$?; \
    else \
      $(REPAIRS_TIMEOUT) $(call simulate,sgc_lane_directed_tb,,$(4) $(REPAIRS_LANE_BENCH) $$start,$(6),\
        test=$$test period_ns=$$period) > $$log 2>&1; status=$$?; \
    fi; \
    runs=$$((runs + 1)); \
    if [ $$status = 0 ] && grep -q "^BENCH PASS" $$log; then :; \
    elif [ $$status != 0 ] && grep -q "^BENCH FAIL" $$log; then \
      failed=$$((failed + 1)); [ "$$verdict" = "no verdict" ] || verdict=fail; \
      [ -n "$$message" ] || message="$$([ $$seed = none ] || echo "start $$seed: ")$$(grep -m 1 -h '^ERROR' $$log | cut -c 1-150)"; \
    else verdict="no verdict"; message="no verdict in $$log"; fi; \
    if [ $(7) = fail ] && [ "$$verdict" = fail ]; then break; fi; \
  done; \
  printf "%-34s %-10s %3s of %-3s %s\n" $$name "$$verdict" $$failed $$runs "$$message"; \
  [ "$$verdict" = $(7) ] || wrong="$$wrong $$name"; \
done; done; \
test -z "$$wrong" || { echo "repairs runs of $(1) that did not $(7):$$wrong, logs in $(REPAIRS_DIR)/$(1)"; exit 1; }
@echo "every repairs run of $(1) did $(7), at $(REPAIRS_PERIODS) ns"
endef

repairs-released: $(CHECK_CELL_MODELS) $(REPAIRS_BENCH) $(REPAIRS_LANE_BENCH) $(REPAIRS_CHECKER) $(RTL_1_6_DIR)/.reversed
	$(call repairs_runs,released,$(REPAIRS_RUNS),$(REPAIRS_RELEASED_RTL),$(REPAIRS_RELEASED_LANE_RTL),\
	  $(REPAIRS_CHECKER),$(CHECK_CELL_MODELS),fail)

repairs-rtl: $(CHECK_CELL_MODELS) $(REPAIRS_BENCH) $(REPAIRS_LANE_BENCH) $(REPAIRS_CHECKER) $(REPAIRS_RTL)
	$(call repairs_runs,rtl,$(REPAIRS_RUNS) $(REPAIRS_FOUR_STATE_RUNS),$(REPAIRS_RTL),$(REPAIRS_LANE_RTL),\
	  $(REPAIRS_CHECKER),$(CHECK_CELL_MODELS),pass)

repairs-netlist: $(REPAIRS_CELL_MODELS) $(REPAIRS_BENCH) $(REPAIRS_LANE_BENCH)
	@for file in $(REPAIRS_NETLISTS) $(REPAIRS_CELL_MODELS); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	$(call repairs_runs,netlist,$(REPAIRS_NETLIST_RUNS) $(REPAIRS_FOUR_STATE_RUNS),$(REPAIRS_NETLISTS),$(REPAIRS_LANE_NETLISTS),,\
	  $(REPAIRS_CELL_MODELS),pass)

repairs-tests: repairs-released repairs-rtl

.PHONY: repairs-released repairs-rtl repairs-netlist repairs-tests
