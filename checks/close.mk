# directed runs of the close command: each must fail on release 1.5's sources and pass on rtl/ and on the release's
# final netlists, at both grades' periods
CLOSE_DIR ?= $(BUILD)/close
CLOSE_PATCH := eco/slot_close/rtl.patch
CLOSE_BENCH := tb/sgc_top_close_tb.sv
CLOSE_PROBE := tb/close_probe.sv
CLOSE_TESTS := closed abort after last_peer close_open lanes backpressure reset_core reset_ring op3 bit3 malformed \
  dec_adjacent lane_busy
CLOSE_PERIODS ?= 1.0 0.909

CLOSE_RTL := $(CHECK_RTL_sgc_top)
CLOSE_RELEASED_RTL = $(call rtl_1_5,$(CHECK_RTL_sgc_top))

# netlists of a gate-level run: the release's final ones by default, and the kit's cell models
CLOSE_NETLIST_sgc_top ?= $(BUILD)/sgc_top/layout/6_final.v
CLOSE_NETLIST_sgc_codec ?= $(BUILD)/sgc_codec/layout/6_final.v
CLOSE_NETLIST_sgc_lane ?= $(BUILD)/sgc_lane/layout/6_final.v
CLOSE_CELL_MODELS ?= $(CHECK_CELL_MODELS)
CLOSE_NETLISTS = $(CLOSE_NETLIST_sgc_top) $(CLOSE_NETLIST_sgc_codec) $(CLOSE_NETLIST_sgc_lane) $(CHECK_RAMS)

# release 1.5's final netlists, on which every run must fail as on its sources. The build has no default, because
# this build's layouts are release 1.6's.
CLOSE_RELEASED_BUILD ?=
CLOSE_RELEASED_NETLISTS = $(foreach level,sgc_top sgc_codec sgc_lane,$(CLOSE_RELEASED_BUILD)/$(level)/layout/6_final.v) \
  $(CHECK_RAMS)

# $(call close_runs,SET,SOURCES,CELL MODELS,MUST): every test at every period, each log in $(CLOSE_DIR)/SET; MUST is
# pass or fail, and a run without a verdict line counts as neither
define close_runs
@mkdir -p $(CLOSE_DIR)/$(1)
@wrong=""; for period in $(CLOSE_PERIODS); do for test in $(CLOSE_TESTS); do \
  log=$(CLOSE_DIR)/$(1)/$${test}_$${period}.log; \
  $(CHECK_TIMEOUT) $(call simulate,sgc_top_close_tb,,$(2) $(CLOSE_BENCH),$(3),test=$$test period_ns=$$period) \
    > $$log 2>&1; status=$$?; \
  if [ $$status = 0 ] && grep -q "^BENCH PASS" $$log; then verdict=pass; \
  elif [ $$status != 0 ] && grep -q "^BENCH FAIL" $$log; then verdict=fail; else verdict="no verdict"; fi; \
  printf "%-13s %-6s %-4s %s\n" $$test $$period "$$verdict" "$$(grep -m 1 -h '^ERROR' $$log | cut -c 1-150)"; \
  [ "$$verdict" = $(4) ] || wrong="$$wrong $$test@$$period"; \
done; done; \
test -z "$$wrong" || { echo "close runs of $(1) that did not $(4):$$wrong, logs in $(CLOSE_DIR)/$(1)"; exit 1; }
@echo "every close run of $(1) did $(4), at $(CLOSE_PERIODS) ns"
endef

close-released: $(CHECK_CELL_MODELS) $(CLOSE_BENCH) $(RTL_1_5_DIR)/.reversed
	$(call close_runs,released,$(CLOSE_RELEASED_RTL),$(CHECK_CELL_MODELS),fail)

close-rtl: $(CHECK_CELL_MODELS) $(CLOSE_BENCH) $(CLOSE_RTL)
	$(call close_runs,rtl,$(CLOSE_RTL),$(CHECK_CELL_MODELS),pass)

close-netlist-released: $(CHECK_CELL_MODELS) $(CLOSE_BENCH)
	@test -n "$(CLOSE_RELEASED_BUILD)" || \
	  { echo "give CLOSE_RELEASED_BUILD, the build folder of release 1.5 that holds its final netlists"; exit 1; }
	@for file in $(CLOSE_RELEASED_NETLISTS); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	$(call close_runs,netlist_released,$(CLOSE_RELEASED_NETLISTS),$(CHECK_CELL_MODELS),fail)

close-netlist: $(CLOSE_CELL_MODELS) $(CLOSE_BENCH)
	@for file in $(CLOSE_NETLISTS) $(CLOSE_CELL_MODELS); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	$(call close_runs,netlist,$(CLOSE_NETLISTS),$(CLOSE_CELL_MODELS),pass)

close-tests: close-released close-rtl

.PHONY: close-released close-rtl close-netlist-released close-netlist close-tests

# where closes meet frames of their slot, from the probe bound into rtl/; fails when no close met a data frame or a
# command of its slot in the next or previous dec transfer
close-probe: $(CHECK_CELL_MODELS) $(CLOSE_BENCH) $(CLOSE_PROBE) $(CLOSE_RTL)
	@mkdir -p $(CLOSE_DIR)/probe
	@$(CHECK_TIMEOUT) $(call simulate,sgc_top_close_tb,,$(CLOSE_RTL) $(CLOSE_BENCH) $(CLOSE_PROBE),\
	  $(CHECK_CELL_MODELS),test=dec_adjacent) > $(CLOSE_DIR)/probe/dec_adjacent.log 2>&1 || \
	  { tail -n 20 $(CLOSE_DIR)/probe/dec_adjacent.log; exit 1; }
	@grep -h "^PROBE" $(CLOSE_DIR)/probe/dec_adjacent.log
	@for pair in "close behind data" "close behind command" "close ahead of data" "close ahead of command"; do \
	  grep -q "^PROBE dec $$pair: 1 cycle [1-9]" $(CLOSE_DIR)/probe/dec_adjacent.log || \
	    { echo "no close met its slot in the next dec transfer: $$pair"; exit 1; }; done

.PHONY: close-probe

# mutants of every line that the close adds to release 1.5, each met by the close runs and then the block bench's
# runs at 1.0 ns; a survivor that the script does not list as changing nothing at the ports fails the target. the
# patch must reverse out of rtl/ to release 1.5's checksums, so that its added lines are those of rtl/.
# CLOSE_MUTANTS_FLAGS=--every-run lists every run that catches each mutant.
CLOSE_MUTANT_RUNS = $(foreach test,$(CLOSE_TESTS),sgc_top_close_tb:$(CLOSE_BENCH):test=$(test)) \
  $(foreach test,$(CLOSE_CASES_LOCKED_TESTS),sgc_top_tb:tb/sgc_top_tb.sv:test=$(test))

CLOSE_MUTANTS_OUT ?= $(CLOSE_DIR)/mutants

close-mutants: $(CHECK_CELL_MODELS) $(RTL_1_5_DIR)/.reversed scripts/close_mutants.py $(CLOSE_BENCH)
	$(PYTHON) scripts/close_mutants.py --patch $(CLOSE_PATCH) --patched rtl --sources "$(CLOSE_RTL)" \
	  --command '$(call simulate,@TOP@,,@SOURCES@,$(CHECK_CELL_MODELS),@PLUSARGS@)' \
	  $(addprefix --run ,$(CLOSE_MUTANT_RUNS)) --out $(CLOSE_MUTANTS_OUT) $(if $(CLOSE_MUTANTS_ONLY),--only $(CLOSE_MUTANTS_ONLY)) \
	  $(CLOSE_MUTANTS_FLAGS)

.PHONY: close-mutants

# cover points of the close's lines, bound into rtl/ and summed over the close runs at 1.0 ns; fails when a point is
# never reached
CLOSE_COVER := tb/close_coverage.sv

close-cover: $(CHECK_CELL_MODELS) $(CLOSE_BENCH) $(CLOSE_COVER) $(CLOSE_RTL)
	@rm -rf $(CLOSE_DIR)/cover && mkdir -p $(CLOSE_DIR)/cover
	@for test in $(CLOSE_TESTS); do \
	  $(CHECK_TIMEOUT) $(call simulate,sgc_top_close_tb,,$(CLOSE_RTL) $(CLOSE_BENCH) $(CLOSE_COVER),\
	    $(CHECK_CELL_MODELS),test=$$test) > $(CLOSE_DIR)/cover/$$test.log 2>&1 && \
	    grep -q "^BENCH PASS" $(CLOSE_DIR)/cover/$$test.log || \
	    { tail -n 20 $(CLOSE_DIR)/cover/$$test.log; echo "close run $$test fails with the cover points bound"; exit 1; }; \
	done
	@cat $(CLOSE_DIR)/cover/*.log | awk -F': ' '/^COVER /{ name = substr($$1, 7); hits[name] += $$2; \
	  if (!(name in order)) { order[name] = ++count; names[count] = name } } \
	  END { if (count == 0) { print "no cover point was printed"; exit 1 } \
	    for (i = 1; i <= count; i++) { printf "%-80s %d\n", names[i], hits[names[i]]; if (hits[names[i]] == 0) missed++ } \
	    if (missed) { print missed " cover points never reached"; exit 1 } \
	    print "every cover point of the close lines reached, " count " points" }'

.PHONY: close-cover

# line, branch, expression and toggle coverage of the close runs on rtl/, in Verilator as sign-off runs the benches,
# and the points that lie on the close's lines. the build takes about 7 minutes: the C++ is split and compiled
# without optimization, since one unsplit file of the block took over 25 minutes.
CLOSE_VERILATOR ?= verilator
CLOSE_COVERAGE_DIR := $(CLOSE_DIR)/coverage

$(CLOSE_COVERAGE_DIR)/obj/Vsgc_top_close_tb: $(CLOSE_RTL) $(CLOSE_BENCH) $(CHECK_CELL_MODELS) $(RTL_1_5_DIR)/.reversed
	@mkdir -p $(CLOSE_COVERAGE_DIR)
	$(CHECK_TIMEOUT) $(CLOSE_VERILATOR) --binary --timing --coverage-line --coverage-toggle --coverage-expr -Wno-fatal \
	  -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) -CFLAGS -O0 --output-split 20000 --output-split-cfuncs 500 \
	  --top-module sgc_top_close_tb -Mdir $(CLOSE_COVERAGE_DIR)/obj $(CLOSE_RTL) -v $(CHECK_CELL_MODELS) \
	  $(CLOSE_BENCH) > $(CLOSE_COVERAGE_DIR)/build.log 2>&1 || { tail -n 20 $(CLOSE_COVERAGE_DIR)/build.log; exit 1; }

close-coverage: $(CLOSE_COVERAGE_DIR)/obj/Vsgc_top_close_tb scripts/close_coverage.py
	@rm -rf $(CLOSE_COVERAGE_DIR)/runs $(CLOSE_COVERAGE_DIR)/annotated && mkdir -p $(CLOSE_COVERAGE_DIR)/runs
	@for test in $(CLOSE_TESTS); do \
	  $(CHECK_TIMEOUT) $< +test=$$test +verilator+coverage+file+$(CLOSE_COVERAGE_DIR)/runs/$$test.dat \
	    > $(CLOSE_COVERAGE_DIR)/runs/$$test.log 2>&1 && grep -q "^BENCH PASS" $(CLOSE_COVERAGE_DIR)/runs/$$test.log \
	    || { tail -n 20 $(CLOSE_COVERAGE_DIR)/runs/$$test.log; echo "close run $$test fails in Verilator"; exit 1; }; \
	done
	@$(CLOSE_VERILATOR)_coverage --write $(CLOSE_COVERAGE_DIR)/merged.dat $(CLOSE_COVERAGE_DIR)/runs/*.dat | tail -n 1
	@$(CLOSE_VERILATOR)_coverage --annotate $(CLOSE_COVERAGE_DIR)/annotated --annotate-all --annotate-points \
	  $(CLOSE_COVERAGE_DIR)/merged.dat > /dev/null
	$(PYTHON) scripts/close_coverage.py --patch $(CLOSE_PATCH) --annotated $(CLOSE_COVERAGE_DIR)/annotated \
	  --report $(CLOSE_COVERAGE_DIR)/patched_lines.rpt

.PHONY: close-coverage
