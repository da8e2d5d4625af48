# metal-only ECO of the lane: an RTL patch from eco/ on a copy of the lane's sources, synthesized as the release is,
# and mapped onto the spare cells of a released lane layout
ECO_NAME ?= lane_rehearsal
ECO_PATCH ?= eco/$(ECO_NAME)/rtl.patch
ECO_BENCH ?= eco/$(ECO_NAME)/sgc_lane_nan_tb.sv
ECO_BENCH_TOP ?= sgc_lane_nan_tb
ECO_DIR ?= $(BUILD)/sgc_lane_eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_LANE_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(LANE_RTL))
ECO_SYNTH := $(ECO_DIR)/synth
ECO_RAMS := ram/fakeram7_64x256.sv ram/fakeram_256x64.sv

# patched sources
$(ECO_RTL_DIR)/.patched: $(LANE_RTL) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp $(LANE_RTL) $(ECO_RTL_DIR)/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

$(ECO_SYNTH)/netlist.v: $(ECO_RTL_DIR)/.patched constraints/sgc_lane_func.sdc $(CORE_PERIOD_FILE) tools/synth.tcl tools/tools.mk
	$(call synthesize,sgc_lane,$(ECO_SYNTH),constraints/sgc_lane_func.sdc,,$(ECO_LANE_RTL))

# the design's description for sign-off, on the patched sources
$(ECO_DIR)/sgc_lane.json: designs/sgc_lane.json $(ECO_RTL_DIR)/.patched flow/metal_eco_design.py
	$(PYTHON) flow/metal_eco_design.py --design $< --sources $(ECO_RTL_DIR) -o $@

eco-rtl-lane: $(ECO_RTL_DIR)/.patched $(ECO_DIR)/sgc_lane.json
eco-synth-lane: $(ECO_SYNTH)/netlist.v

.PHONY: eco-rtl-lane eco-synth-lane

# directed test of the change: it must fail on the released sources and pass on the patched ones and on the netlist
# that the stage writes
ECO_TESTS := $(ECO_DIR)/tests

# $(call eco_test,NAME,SOURCES,CELL MODELS)
define eco_test
@mkdir -p $(ECO_TESTS)
$(CHECK_TIMEOUT) $(call simulate,$(ECO_BENCH_TOP),,$(2) $(ECO_RAMS) $(ECO_BENCH),$(3)) > $(ECO_TESTS)/$(1).log 2>&1; \
  echo "$$?" > $(ECO_TESTS)/$(1).status
endef

eco-test-lane-released: $(CHECK_CELL_MODELS) $(ECO_BENCH)
	$(call eco_test,released,$(LANE_RTL),$(CHECK_CELL_MODELS))
	@if [ "$$(cat $(ECO_TESTS)/released.status)" = 0 ] || ! grep -q "^BENCH FAIL" $(ECO_TESTS)/released.log; then \
	  echo "directed test did not fail on the released sources, see $(ECO_TESTS)/released.log"; exit 1; fi
	@grep -h "^ERROR" $(ECO_TESTS)/released.log
	@echo "directed test fails on the released sources, as it must"

eco-test-lane-rtl: $(CHECK_CELL_MODELS) $(ECO_BENCH) $(ECO_RTL_DIR)/.patched
	$(call eco_test,rtl,$(ECO_LANE_RTL),$(CHECK_CELL_MODELS))
	@if [ "$$(cat $(ECO_TESTS)/rtl.status)" != 0 ] || ! grep -q "^BENCH PASS" $(ECO_TESTS)/rtl.log; then \
	  tail -n 20 $(ECO_TESTS)/rtl.log; exit 1; fi
	@echo "directed test passes on the patched sources"

# the locked benches of the lane on the patched sources
ECO_LOCKED_TESTS := workload latency rounds wbuf extremes reset ring holds exponents entries

eco-bench-lane: $(CHECK_CELL_MODELS) $(ECO_RTL_DIR)/.patched
	@mkdir -p $(ECO_TESTS)
	@for test in $(ECO_LOCKED_TESTS); do \
	  $(CHECK_TIMEOUT) $(call simulate,sgc_lane_tb,,$(ECO_LANE_RTL) $(ECO_RAMS) tb/sgc_lane_tb.sv,$(CHECK_CELL_MODELS),test=$$test) \
	    > $(ECO_TESTS)/bench_$$test.log 2>&1 && grep -q "^BENCH PASS" $(ECO_TESTS)/bench_$$test.log \
	    || { tail -n 20 $(ECO_TESTS)/bench_$$test.log; echo "lane bench $$test failed on the patched sources"; exit 1; }; \
	  echo "lane bench $$test passes on the patched sources"; \
	done

# the block's testbench with the patched lane in all four instances
ECO_TOP_TESTS := workload backpressure errors residual hazards lockstep reset_core reset_ring reset_both ring boundary credits
ECO_TOP_RTL = $(foreach file,$(CHECK_RTL_sgc_top),$(if $(filter $(file),$(LANE_RTL)),$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(file)),$(file)))

eco-bench-top: $(CHECK_CELL_MODELS) $(ECO_RTL_DIR)/.patched
	@mkdir -p $(ECO_TESTS)
	@for test in $(ECO_TOP_TESTS); do \
	  $(CHECK_TIMEOUT) $(call simulate,sgc_top_tb,,$(ECO_TOP_RTL) tb/sgc_top_tb.sv,$(CHECK_CELL_MODELS),test=$$test) \
	    > $(ECO_TESTS)/top_$$test.log 2>&1 && grep -q "^BENCH PASS" $(ECO_TESTS)/top_$$test.log \
	    || { tail -n 20 $(ECO_TESTS)/top_$$test.log; echo "block bench $$test failed with the patched lane"; exit 1; }; \
	  echo "block bench $$test passes with the patched lane"; \
	done

.PHONY: eco-test-lane-released eco-test-lane-rtl eco-bench-lane eco-bench-top

# the stage: a released lane layout (its 6_final.odb, .def and .v) and the patched netlist in, the layout with the
# patch on its spares out, in a folder laid out as the back end's, with its extraction and views
ECO_START ?= $(BUILD)/sgc_lane/layout
ECO_NETLIST ?= $(ECO_SYNTH)/netlist.v
ECO_OUT ?= $(ECO_DIR)/layout
ECO_VIEWS ?= $(ECO_DIR)/views
ECO_TAG ?= eco
ECO_REACH ?= 30
ECO_MACROS := fakeram7_64x256 fakeram_256x64
ECO_LIBS := $(call BACKEND_CELL_LIBS,SS) $(call platform_libs,$(ECO_MACROS))
ECO_SPARE_PREFIX ?= spare_
ECO_ENV = $(sgc_lane_BACKEND_ENV) RESULTS_DIR=$(ECO_OUT) ECO_SPARE_PREFIX=$(ECO_SPARE_PREFIX)

# $(call eco_session,SCRIPT,LOG,SETTINGS)
define eco_session
@echo "metal ECO: $(2)"
@env $(ECO_ENV) $(3) $(ROUTER_RUN) flow/$(1).tcl > $(ECO_OUT)/$(2).log 2>&1 || { tail -n 40 $(ECO_OUT)/$(2).log; exit 1; }
@grep -h "^eco\|^route\|^fill\|timing:\|area:" $(ECO_OUT)/$(2).log || true
endef

# changed logic, its mapping onto the free spare cells, and the nearest spares
$(ECO_OUT)/patch.json $(ECO_OUT)/patch.v $(ECO_OUT)/spare_cells.txt &: $(ECO_START)/6_final.v $(ECO_NETLIST) \
  flow/metal_eco_patch.py
	@mkdir -p $(ECO_OUT)
	@date +%s > $(ECO_OUT)/started
	$(PYTHON) flow/metal_eco_patch.py find --released $(ECO_START)/6_final.v --patched $(ECO_NETLIST) --top sgc_lane \
	  --liberty $(ECO_LIBS) --ignore-port "scan_out*" --out $(ECO_OUT) > $(ECO_OUT)/find.log \
	  || { cat $(ECO_OUT)/find.log; exit 1; }
	@cat $(ECO_OUT)/find.log

$(ECO_OUT)/mapped.v: $(ECO_OUT)/patch.v $(ECO_OUT)/spare_cells.txt tools/eco_map.tcl
	$(call map_patch,$(ECO_OUT)/patch.v,$(ECO_OUT)/spare_cells.txt,$@)

# released setup slack of the nets that the patch reads, on sign-off's extraction at the build's period
ECO_LATE_SLACK ?= 250

$(ECO_OUT)/read_slack.tsv: $(ECO_OUT)/patch.json $(ECO_START)/6_final.odb $(ECO_START)/6_final_rcx.spef \
  $(CORE_PERIOD_FILE) flow/metal_eco_slack.tcl
	$(call eco_session,metal_eco_slack,slack,ECO_START_DB=$(ECO_START)/6_final.odb \
	  ECO_START_SPEF=$(ECO_START)/6_final_rcx.spef)

$(ECO_OUT)/edits.tcl $(ECO_OUT)/registers.json $(ECO_OUT)/spares_used.tsv &: $(ECO_OUT)/mapped.v $(ECO_OUT)/patch.json \
  $(ECO_OUT)/read_slack.tsv $(ECO_START)/6_final.def
	$(PYTHON) flow/metal_eco_patch.py assign --patch $(ECO_OUT)/patch.json --mapped $(ECO_OUT)/mapped.v \
	  --released $(ECO_START)/6_final.v --def $(ECO_START)/6_final.def --lef $(LAYOUT_CELL_LEFS) --top sgc_lane \
	  --liberty $(ECO_LIBS) --tag $(ECO_TAG) --reach $(ECO_REACH) --slack $(ECO_OUT)/read_slack.tsv \
	  --late-slack $(ECO_LATE_SLACK) --out $(ECO_OUT) > $(ECO_OUT)/assign.log \
	  || { cat $(ECO_OUT)/assign.log; exit 1; }
	@cat $(ECO_OUT)/assign.log

# the connections on the released database, and the proof of the edited netlist against the patched sources
$(ECO_OUT)/7_1_edit.def $(ECO_OUT)/7_1_edit.v $(ECO_OUT)/touched_nets.txt &: $(ECO_OUT)/edits.tcl $(ECO_START)/6_final.odb \
  flow/metal_eco_edit.tcl flow/metal_eco_connect.tcl
	$(call eco_session,metal_eco_edit,edit,ECO_START_DB=$(ECO_START)/6_final.odb ECO_EDITS=$(ECO_OUT)/edits.tcl)

$(ECO_OUT)/proved: $(ECO_OUT)/7_1_edit.v $(ECO_OUT)/registers.json $(ECO_RTL_DIR)/.patched flow/metal_eco_patch.py
	$(PYTHON) flow/metal_eco_patch.py rename --netlist $< --registers $(ECO_OUT)/registers.json -o $(ECO_OUT)/7_1_proof.v
	$(call prove,sgc_lane,$(ECO_LANE_RTL),$(ECO_SYNTH),$(ECO_OUT)/7_1_proof.v,$(ECO_OUT)/equivalence,clk ring_clk)
	@touch $@

# routes of the touched nets with every other wire held, spliced into the edited layout
# A round that leaves markers releases the held nets at them, and the next starts again from the edited layout.
ECO_ROUNDS ?= 4

$(ECO_OUT)/7_2_scratch.def $(ECO_OUT)/free_nets.txt &: $(ECO_OUT)/7_1_edit.def $(ECO_OUT)/proved flow/metal_eco_route.tcl \
  flow/metal_eco_connect.tcl
	@rm -f $(ECO_OUT)/released_nets.txt $(ECO_OUT)/7_2_scratch.def
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "metal ECO: route, round $$round"; \
	  env $(ECO_ENV) ECO_START_DB=$(ECO_START)/6_final.odb ECO_EDITS=$(ECO_OUT)/edits.tcl ECO_ROUND=$$round \
	    ECO_ROUNDS=$(ECO_ROUNDS) $(ROUTER_RUN) flow/metal_eco_route.tcl \
	    > $(ECO_OUT)/route_$$round.log 2>&1 || { tail -n 40 $(ECO_OUT)/route_$$round.log; exit 1; }; \
	  grep -h "^eco" $(ECO_OUT)/route_$$round.log; \
	  test -f $(ECO_OUT)/7_2_scratch.def && break; \
	done; test -f $(ECO_OUT)/7_2_scratch.def

$(ECO_OUT)/7_2_route.def: $(ECO_OUT)/7_2_scratch.def $(ECO_START)/6_final.def flow/metal_eco_splice.py
	$(PYTHON) flow/metal_eco_splice.py --edited $(ECO_OUT)/7_1_edit.def --routed $< --start $(ECO_START)/6_final.def \
	  --touched $(ECO_OUT)/touched_nets.txt --free $(ECO_OUT)/free_nets.txt --report $(ECO_OUT)/nets.rpt -o $@

# fill, antennas and markers as the back end checks them, and the final database, layout and netlist
$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.v &: $(ECO_OUT)/7_2_route.def flow/metal_eco_finish.tcl \
  $(BACKEND_COMMON)
	$(call eco_session,metal_eco_finish,finish)
	@echo "metal ECO: $$(( $$(date +%s) - $$(cat $(ECO_OUT)/started) )) s from the released layout to the final database"

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.def flow/finish_gds.py
	$(PYTHON_EXE) flow/finish_gds.py --def $< --top sgc_lane --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) $(call platform_lefs,$(ECO_MACROS)) \
	  --gds $(wildcard $(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) --allow-empty "fake(ram|regfile).*" \
	  --out $@ > $(ECO_OUT)/gds.log 2>&1 || { tail -n 20 $(ECO_OUT)/gds.log; exit 1; }
	@tail -n 1 $(ECO_OUT)/gds.log

# extraction and views as the back end makes them

$(ECO_OUT)/6_final_rcx.spef: $(ECO_OUT)/6_final.def flow/extract.tcl
	@echo "metal ECO: extraction"
	@env $(ECO_ENV) SPEF_FILE=$@.part $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl \
	  > $(ECO_OUT)/extract.log 2>&1 || { tail -n 40 $(ECO_OUT)/extract.log; exit 1; }
	@mv $@.part $@

# $(call eco_view,CORNER,LIBRARIES)
define eco_view
@mkdir -p $(ECO_VIEWS)
@echo "metal ECO: views $(1)"
@env $(ECO_ENV) VIEWS_DIR=$(ECO_VIEWS) CORNER=$(1) VIEW_LIB_FILES="$(2)" SPEF_FILE=$(ECO_OUT)/6_final_rcx.spef \
  MODEL_FILE=$(ECO_VIEWS)/sgc_lane_$(1)_model.lib $(ROUTER_RUN) flow/views.tcl > $(ECO_VIEWS)/$(1).log 2>&1 \
  || { tail -n 40 $(ECO_VIEWS)/$(1).log; exit 1; }
@$(PYTHON) flow/view_margin.py $(call view_margins,$(VIEW_MARGINS_sgc_lane)) $(ECO_VIEWS)/sgc_lane_$(1)_model.lib \
  $(ECO_VIEWS)/sgc_lane_$(1).lib
endef

$(ECO_VIEWS)/sgc_lane.lef $(ECO_VIEWS)/sgc_lane_slow.lib &: $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final_rcx.spef \
  flow/views.tcl flow/view_margin.py
	$(call eco_view,slow,$(call BACKEND_CELL_LIBS,SS) $(call platform_libs,$(ECO_MACROS)))

$(ECO_VIEWS)/sgc_lane_typical.lib: $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final_rcx.spef flow/views.tcl flow/view_margin.py
	$(call eco_view,typical,$(call BACKEND_CELL_LIBS,TT) $(call platform_libs,$(ECO_MACROS)))

$(ECO_VIEWS)/sgc_lane_fast.lib: $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final_rcx.spef flow/views.tcl flow/view_margin.py
	$(call eco_view,fast,$(call BACKEND_CELL_LIBS,FF) $(call platform_libs,$(ECO_MACROS)))

metal-eco-lane: $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.gds $(ECO_OUT)/6_final_rcx.spef \
  $(foreach view,sgc_lane.lef sgc_lane_slow.lib sgc_lane_typical.lib sgc_lane_fast.lib,$(ECO_VIEWS)/$(view)) \
  $(ECO_DIR)/sgc_lane.json

eco-test-lane-netlist: $(CHECK_CELL_MODELS) $(ECO_BENCH) $(ECO_OUT)/6_final.v
	$(call eco_test,netlist,$(ECO_OUT)/6_final.v,$(CHECK_CELL_MODELS))
	@if [ "$$(cat $(ECO_TESTS)/netlist.status)" != 0 ] || ! grep -q "^BENCH PASS" $(ECO_TESTS)/netlist.log; then \
	  tail -n 20 $(ECO_TESTS)/netlist.log; exit 1; fi
	@echo "directed test passes on the netlist of the ECO'd layout"

eco-test-lane: eco-test-lane-released eco-test-lane-rtl eco-test-lane-netlist

.PHONY: metal-eco-lane eco-test-lane-netlist eco-test-lane

# the block read flat with the ECO'd lane in all four instances, in both modes and at each grade's period, by the
# project's own check
ECO_CHECKS ?= $(ECO_DIR)/checks

eco-flat-lane: $(ECO_OUT)/6_final.v $(ECO_OUT)/6_final_rcx.spef
	$(MAKE) $(foreach period,$(GRADE_PERIODS),check-flat-p$(period)) CHECKS=$(ECO_CHECKS) \
	  CHECK_NETLIST_sgc_lane=$(ECO_OUT)/6_final.v CHECK_SPEF_sgc_lane=$(ECO_OUT)/6_final_rcx.spef \
	  CHECK_VIEWS_sgc_lane=$(ECO_VIEWS)/sgc_lane

.PHONY: eco-flat-lane

# sign-off of the ECO'd lane on its own configuration of each grade, one whole run at a time, and the top's timing
# checks with the ECO'd lane in all four instances
ECO_TIMING_CHECKS := corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

define eco_grade
signoff-eco-lane-$(1): metal-eco-lane
	signoff run signoff/sgc_lane_eco$(GRADE_SUFFIX_$(1)).toml -D eco=$$(ECO_DIR) -D layout=$$(ECO_OUT) -D start=$$(ECO_START) \
	  -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $$(BUILD)/signoff/sgc_lane_eco$(GRADE_SUFFIX_$(1))

timing-top-eco-lane-$(1): $$(foreach view,sgc_lane.lef sgc_lane_slow.lib sgc_lane_typical.lib sgc_lane_fast.lib,$$(ECO_VIEWS)/$$(view))
	signoff run signoff/sgc_top_eco$(GRADE_SUFFIX_$(1)).toml -D build=$$(BUILD) -D eco=$$(ECO_DIR) -j $$(THREADS) \
	  --only $$(ECO_TIMING_CHECKS) --out $$(BUILD)/signoff/sgc_top_eco$(GRADE_SUFFIX_$(1))

.PHONY: signoff-eco-lane-$(1) timing-top-eco-lane-$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call eco_grade,$(grade))))

signoff-eco-lane:
	@failed=""; for grade in $(GRADES); do $(MAKE) signoff-eco-lane-$$grade || failed="$$failed $$grade"; done; \
	  test -z "$$failed" || { echo "signoff-eco-lane failed at grade$$failed"; exit 1; }

timing-top-eco-lane:
	@failed=""; for grade in $(GRADES); do $(MAKE) timing-top-eco-lane-$$grade || failed="$$failed $$grade"; done; \
	  test -z "$$failed" || { echo "timing-top-eco-lane failed at grade$$failed"; exit 1; }

# the whole rehearsal but for the sign-off runs
eco-rehearsal-lane: metal-eco-lane eco-test-lane eco-bench-lane eco-bench-top eco-flat-lane

.PHONY: signoff-eco-lane timing-top-eco-lane eco-rehearsal-lane
