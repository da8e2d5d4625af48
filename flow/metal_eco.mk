# ran at commit 252f968 and is not part of the build

# metal-only ECO of a level: an RTL patch from eco/ on a copy of the sources that the released layout was built from,
# synthesized as the release is, and mapped onto the spare cells of that layout. the codec takes the close command
# onto release 1.5's layout, and the lane keeps its rehearsal patch. the top has none, since release 1.6 builds it
# from rtl/; ECO_NAME, where given, serves every level.
ECO_NAME_lane ?= lane_rehearsal
ECO_NAME_codec ?= slot_close
eco_name = $(or $(ECO_NAME),$(ECO_NAME_$(1)))

# the sources that each patch applies to: the close's are release 1.5's (flow/synth.mk), and the patched copy must
# then equal rtl/, which carries the close
ECO_BASE_slot_close := $(RTL_1_5_DIR)/rtl
ECO_BASE_STAMP_slot_close := $(RTL_1_5_DIR)/.reversed
ECO_IN_RTL_slot_close := yes
eco_base = $(or $(ECO_BASE_$(call eco_name,$(1))),rtl)

ECO_RTL_lane := $(LANE_RTL)
ECO_RTL_codec := $(CODEC_RTL)
ECO_RTL_top := $(TOP_RTL)
ECO_BOXES_top := sgc_codec sgc_lane
ECO_MACROS_lane := fakeram7_64x256 fakeram_256x64
ECO_MACROS_codec := fakeregfile_64x64
ECO_MACROS_top := fakeregfile_128x64

# the top's ECO reads the codec's ECO'd views and layout and the released lane's
ECO_DIR_lane ?= $(BUILD)/sgc_lane_eco
ECO_DIR_codec ?= $(BUILD)/sgc_codec_eco
ECO_DIR_top ?= $(BUILD)/sgc_top_eco
ECO_CODEC_VIEWS ?= $(ECO_DIR_codec)/views
ECO_CODEC_LAYOUT ?= $(ECO_DIR_codec)/layout
ECO_LANE_VIEWS ?= $(BUILD)/sgc_lane/views
ECO_LANE_LAYOUT ?= $(BUILD)/sgc_lane/layout
eco_part_views = $(ECO_LANE_VIEWS)/sgc_lane$(1) $(ECO_CODEC_VIEWS)/sgc_codec$(1)

ECO_REACH ?= 30
ECO_TAG ?= eco
ECO_SPARE_PREFIX ?= spare_
# nearest, or farthest to place a patch badly on purpose
ECO_PLACE ?= nearest
ECO_LATE_SLACK ?= 250
ECO_ROUNDS ?= 4
# the solver that finds inputs on which the released and patched points differ
ECO_SOLVER ?= z3
ECO_RAMS := ram/fakeram7_64x256.sv ram/fakeram_256x64.sv

# the stage's sessions run on the level's back end settings; at the top the partitions are the ECO's own
ECO_ENV_lane = $(sgc_lane_BACKEND_ENV)
ECO_ENV_codec = $(sgc_codec_BACKEND_ENV)
ECO_ENV_top = $(sgc_top_BACKEND_ENV) \
  MACRO_LEFS="$(call platform_lefs,fakeregfile_128x64) $(call eco_part_views,.lef)" \
  LIB_FILES="$(LAYOUT_LIBS_slow) $(call platform_libs,fakeregfile_128x64) $(call eco_part_views,_slow.lib)" \
  SLOW_LIB_FILES="$(call BACKEND_CELL_LIBS,SS) $(call platform_libs,fakeregfile_128x64) $(call eco_part_views,_slow.lib)" \
  FAST_LIB_FILES="$(call BACKEND_CELL_LIBS,FF) $(call platform_libs,fakeregfile_128x64) $(call eco_part_views,_fast.lib)"
ECO_LIBS_lane = $(call BACKEND_CELL_LIBS,SS) $(call platform_libs,$(ECO_MACROS_lane))
ECO_LIBS_codec = $(call BACKEND_CELL_LIBS,SS) $(call platform_libs,$(ECO_MACROS_codec))
ECO_LIBS_top = $(call BACKEND_CELL_LIBS,SS) $(call platform_libs,$(ECO_MACROS_top)) $(call eco_part_views,_slow.lib)
ECO_PARTS_top = $(call eco_part_views,.lef) $(call eco_part_views,_slow.lib) $(call eco_part_views,_fast.lib)

# $(call eco_session,LEVEL,SCRIPT,LOG,SETTINGS)
define eco_session
@echo "metal ECO $(1): $(3)"
@env $(ECO_ENV_$(1)) RESULTS_DIR=$(ECO_OUT_$(1)) ECO_SPARE_PREFIX=$(ECO_SPARE_PREFIX) $(4) $(ROUTER_RUN) flow/$(2).tcl \
  > $(ECO_OUT_$(1))/$(3).log 2>&1 || { tail -n 40 $(ECO_OUT_$(1))/$(3).log; exit 1; }
@grep -h "^eco\|^route\|^fill\|timing:\|area:" $(ECO_OUT_$(1))/$(3).log || true
endef

# $(call eco_level,NAME,LEVEL)
define eco_level
ECO_PATCH_$(1) = eco/$$(call eco_name,$(1))/rtl.patch
ECO_RTL_DIR_$(1) := $$(ECO_DIR_$(1))/rtl
ECO_SOURCES_$(1) := $$(patsubst rtl/%,$$(ECO_RTL_DIR_$(1))/%,$$(ECO_RTL_$(1)))
ECO_SYNTH_$(1) := $$(ECO_DIR_$(1))/synth
ECO_START_$(1) ?= $$(BUILD)/$(2)/layout
ECO_NETLIST_$(1) ?= $$(ECO_SYNTH_$(1))/netlist.v
ECO_OUT_$(1) ?= $$(ECO_DIR_$(1))/layout
ECO_VIEWS_$(1) ?= $$(ECO_DIR_$(1))/views

# patched sources: the whole of the base, since one patch may change several levels
$$(ECO_RTL_DIR_$(1))/.patched: $$(wildcard rtl/*.sv) $$(ECO_PATCH_$(1)) $$(ECO_BASE_STAMP_$$(call eco_name,$(1)))
	rm -rf $$(ECO_RTL_DIR_$(1)) && mkdir -p $$(ECO_RTL_DIR_$(1))
	cp $$(call eco_base,$(1))/*.sv $$(ECO_RTL_DIR_$(1))/
	patch -p1 -d $$(ECO_DIR_$(1)) --no-backup-if-mismatch --quiet < $$(ECO_PATCH_$(1))
	$$(if $$(ECO_IN_RTL_$$(call eco_name,$(1))),diff -r rtl $$(ECO_RTL_DIR_$(1)))
	touch $$@

$$(ECO_SYNTH_$(1))/netlist.v: $$(ECO_RTL_DIR_$(1))/.patched constraints/$(2)_func.sdc $$(CORE_PERIOD_FILE) tools/synth.tcl \
  tools/tools.mk
	$$(call synthesize,$(2),$$(ECO_SYNTH_$(1)),constraints/$(2)_func.sdc,$$(ECO_BOXES_$(1)),$$(ECO_SOURCES_$(1)))

eco-rtl-$(1): $$(ECO_RTL_DIR_$(1))/.patched
eco-synth-$(1): $$(ECO_SYNTH_$(1))/netlist.v

# released setup slack of every net, on sign-off's extraction at the build's period, by which the rectified nets are
# chosen, and then that of the nets that the patch reads, by which it is placed
$$(ECO_OUT_$(1))/released_slack.tsv: $$(ECO_START_$(1))/6_final.odb $$(ECO_START_$(1))/6_final_rcx.spef $$(ECO_PARTS_$(1)) \
  $$(CORE_PERIOD_FILE) flow/metal_eco_slack.tcl
	@mkdir -p $$(ECO_OUT_$(1))
	@date +%s > $$(ECO_OUT_$(1))/started
	$$(call eco_session,$(1),metal_eco_slack,released_slack,ECO_START_DB=$$(ECO_START_$(1))/6_final.odb \
	  ECO_START_SPEF=$$(ECO_START_$(1))/6_final_rcx.spef ECO_NETS=all ECO_SLACK_OUT=$$@)

# changed logic, its mapping onto the free spare cells, and the nearest spares
$$(ECO_OUT_$(1))/patch.json $$(ECO_OUT_$(1))/patch.v $$(ECO_OUT_$(1))/spare_cells.txt &: $$(ECO_START_$(1))/6_final.v \
  $$(ECO_NETLIST_$(1)) $$(ECO_PARTS_$(1)) $$(ECO_OUT_$(1))/released_slack.tsv flow/metal_eco_patch.py
	$$(PYTHON) flow/metal_eco_patch.py find --released $$(ECO_START_$(1))/6_final.v --patched $$(ECO_NETLIST_$(1)) --top $(2) \
	  --liberty $$(ECO_LIBS_$(1)) --ignore-port "scan_out*" --solver $$(ECO_SOLVER) \
	  --slack $$(ECO_OUT_$(1))/released_slack.tsv --counter $$(ECO_DIR_$(1))/counter.json --out $$(ECO_OUT_$(1)) \
	  > $$(ECO_OUT_$(1))/find.log \
	  || { cat $$(ECO_OUT_$(1))/find.log; exit 1; }
	@cat $$(ECO_OUT_$(1))/find.log

# each input's arrival, from its released slack, so that the late ones enter the patch last
$$(ECO_OUT_$(1))/arrivals.sdc: $$(ECO_OUT_$(1))/patch.json $$(ECO_OUT_$(1))/read_slack.tsv flow/metal_eco_patch.py
	$$(PYTHON) flow/metal_eco_patch.py arrivals --patch $$(ECO_OUT_$(1))/patch.json --slack $$(ECO_OUT_$(1))/read_slack.tsv -o $$@

$$(ECO_OUT_$(1))/mapped.v: $$(ECO_OUT_$(1))/patch.v $$(ECO_OUT_$(1))/spare_cells.txt $$(ECO_OUT_$(1))/arrivals.sdc tools/eco_map.tcl
	$$(call map_patch,$$(ECO_OUT_$(1))/patch.v,$$(ECO_OUT_$(1))/spare_cells.txt,$$@,$$(ECO_OUT_$(1))/arrivals.sdc)

# released setup slack of the nets that the patch reads, on sign-off's extraction at the build's period
$$(ECO_OUT_$(1))/read_slack.tsv: $$(ECO_OUT_$(1))/patch.json $$(ECO_START_$(1))/6_final.odb \
  $$(ECO_START_$(1))/6_final_rcx.spef $$(CORE_PERIOD_FILE) flow/metal_eco_slack.tcl
	$$(call eco_session,$(1),metal_eco_slack,slack,ECO_START_DB=$$(ECO_START_$(1))/6_final.odb \
	  ECO_START_SPEF=$$(ECO_START_$(1))/6_final_rcx.spef ECO_NETS=$$(ECO_OUT_$(1))/read_nets.txt ECO_SLACK_OUT=$$@)

$$(ECO_OUT_$(1))/edits.tcl $$(ECO_OUT_$(1))/registers.json $$(ECO_OUT_$(1))/spares_used.tsv &: $$(ECO_OUT_$(1))/mapped.v \
  $$(ECO_OUT_$(1))/patch.json $$(ECO_OUT_$(1))/read_slack.tsv $$(ECO_START_$(1))/6_final.def flow/metal_eco_patch.py
	$$(PYTHON) flow/metal_eco_patch.py assign --patch $$(ECO_OUT_$(1))/patch.json --mapped $$(ECO_OUT_$(1))/mapped.v \
	  --released $$(ECO_START_$(1))/6_final.v --def $$(ECO_START_$(1))/6_final.def --lef $$(LAYOUT_CELL_LEFS) --top $(2) \
	  --liberty $$(ECO_LIBS_$(1)) --tag $$(ECO_TAG) --reach $$(ECO_REACH) --slack $$(ECO_OUT_$(1))/read_slack.tsv \
	  --late-slack $$(ECO_LATE_SLACK) --place $$(ECO_PLACE) --out $$(ECO_OUT_$(1)) > $$(ECO_OUT_$(1))/assign.log \
	  || { cat $$(ECO_OUT_$(1))/assign.log; exit 1; }
	@cat $$(ECO_OUT_$(1))/assign.log

# the connections on the released database, and the proof of the edited netlist against the patched sources
$$(ECO_OUT_$(1))/7_1_edit.def $$(ECO_OUT_$(1))/7_1_edit.v $$(ECO_OUT_$(1))/touched_nets.txt &: $$(ECO_OUT_$(1))/edits.tcl \
  $$(ECO_START_$(1))/6_final.odb flow/metal_eco_edit.tcl flow/metal_eco_connect.tcl
	$$(call eco_session,$(1),metal_eco_edit,edit,ECO_START_DB=$$(ECO_START_$(1))/6_final.odb ECO_EDITS=$$(ECO_OUT_$(1))/edits.tcl)

$$(ECO_OUT_$(1))/proved: $$(ECO_OUT_$(1))/7_1_edit.v $$(ECO_OUT_$(1))/registers.json $$(ECO_RTL_DIR_$(1))/.patched \
  flow/metal_eco_patch.py
	$$(PYTHON) flow/metal_eco_patch.py rename --netlist $$< --registers $$(ECO_OUT_$(1))/registers.json \
	  -o $$(ECO_OUT_$(1))/7_1_proof.v
	$$(call eco_prove,$(2),$$(ECO_SOURCES_$(1)),$$(ECO_SYNTH_$(1)),$$(ECO_OUT_$(1))/7_1_proof.v,$$(ECO_OUT_$(1))/equivalence,clk ring_clk,$$(ECO_BOXES_$(1))) \
	  || { cd $$(CURDIR) && $$(PYTHON) flow/metal_eco_patch.py counter --edited $$(ECO_OUT_$(1))/7_1_proof.v --patched $$(ECO_NETLIST_$(1)) --top $(2) \
	    --liberty $$(ECO_LIBS_$(1)) --ignore-port "scan_out*" --solver $$(ECO_SOLVER) --out $$(ECO_DIR_$(1))/counter.json; \
	    rm -f $$(ECO_OUT_$(1))/patch.json; echo "metal ECO $(1): the edited netlist failed its proof, and its counterexamples \
	    now guide find: run the stage again"; exit 1; }
	@touch $$@

# routes of the touched nets with every other wire held, spliced into the edited layout
# A round that leaves markers releases the held nets at them, and the next starts again from the edited layout.
$$(ECO_OUT_$(1))/7_2_scratch.def $$(ECO_OUT_$(1))/free_nets.txt &: $$(ECO_OUT_$(1))/7_1_edit.def $$(ECO_OUT_$(1))/proved \
  flow/metal_eco_route.tcl flow/metal_eco_connect.tcl
	@rm -f $$(ECO_OUT_$(1))/released_nets.txt $$(ECO_OUT_$(1))/7_2_scratch.def
	@for round in $$$$(seq 1 $$(ECO_ROUNDS)); do \
	  echo "metal ECO $(1): route, round $$$$round"; \
	  env $$(ECO_ENV_$(1)) RESULTS_DIR=$$(ECO_OUT_$(1)) ECO_START_DB=$$(ECO_START_$(1))/6_final.odb \
	    ECO_EDITS=$$(ECO_OUT_$(1))/edits.tcl ECO_ROUND=$$$$round ECO_ROUNDS=$$(ECO_ROUNDS) $$(ROUTER_RUN) flow/metal_eco_route.tcl \
	    > $$(ECO_OUT_$(1))/route_$$$$round.log 2>&1 || { tail -n 40 $$(ECO_OUT_$(1))/route_$$$$round.log; exit 1; }; \
	  grep -h "^eco" $$(ECO_OUT_$(1))/route_$$$$round.log; \
	  test -f $$(ECO_OUT_$(1))/7_2_scratch.def && break; \
	done; test -f $$(ECO_OUT_$(1))/7_2_scratch.def

$$(ECO_OUT_$(1))/7_2_route.def: $$(ECO_OUT_$(1))/7_2_scratch.def $$(ECO_START_$(1))/6_final.def flow/metal_eco_splice.py
	$$(PYTHON) flow/metal_eco_splice.py --edited $$(ECO_OUT_$(1))/7_1_edit.def --routed $$< --start $$(ECO_START_$(1))/6_final.def \
	  --touched $$(ECO_OUT_$(1))/touched_nets.txt --free $$(ECO_OUT_$(1))/free_nets.txt --report $$(ECO_OUT_$(1))/nets.rpt -o $$@

# fill, antennas and markers as the back end checks them, and the final database, layout and netlist
$$(ECO_OUT_$(1))/6_final.odb $$(ECO_OUT_$(1))/6_final.def $$(ECO_OUT_$(1))/6_final.v &: $$(ECO_OUT_$(1))/7_2_route.def \
  flow/metal_eco_finish.tcl $$(BACKEND_COMMON)
	$$(call eco_session,$(1),metal_eco_finish,finish)
	@echo "metal ECO $(1): $$$$(( $$$$(date +%s) - $$$$(cat $$(ECO_OUT_$(1))/started) )) s from the released layout to the final database"

$$(ECO_OUT_$(1))/6_final_rcx.spef: $$(ECO_OUT_$(1))/6_final.def flow/extract.tcl
	@echo "metal ECO $(1): extraction"
	@env $$(ECO_ENV_$(1)) RESULTS_DIR=$$(ECO_OUT_$(1)) SPEF_FILE=$$@.part $$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) \
	  flow/extract.tcl > $$(ECO_OUT_$(1))/extract.log 2>&1 || { tail -n 40 $$(ECO_OUT_$(1))/extract.log; exit 1; }
	@mv $$@.part $$@

# the final timing on the extraction that sign-off uses: setup at SS at the build's period and hold at FF, in both
# modes. a negative slack in func ends the stage and names its path, and in shift one below the released layout's own
$$(ECO_OUT_$(1))/released_timing.rpt: $$(ECO_START_$(1))/6_final.odb $$(ECO_START_$(1))/6_final_rcx.spef \
  $$(ECO_PARTS_$(1)) $$(CORE_PERIOD_FILE) flow/metal_eco_timing.tcl
	@mkdir -p $$(ECO_OUT_$(1))
	$$(call eco_session,$(1),metal_eco_timing,released_timing,ECO_DB=$$(ECO_START_$(1))/6_final.odb \
	  ECO_SPEF=$$(ECO_START_$(1))/6_final_rcx.spef ECO_STEM=$$(ECO_OUT_$(1))/released_timing ECO_JUDGE=0)

$$(ECO_OUT_$(1))/timing.rpt: $$(ECO_OUT_$(1))/6_final.odb $$(ECO_OUT_$(1))/6_final_rcx.spef $$(ECO_OUT_$(1))/released_timing.rpt \
  flow/metal_eco_timing.tcl
	$$(call eco_session,$(1),metal_eco_timing,timing,ECO_DB=$$(ECO_OUT_$(1))/6_final.odb ECO_SPEF=$$(ECO_OUT_$(1))/6_final_rcx.spef \
	  ECO_STEM=$$(ECO_OUT_$(1))/timing ECO_BASELINE=$$(ECO_OUT_$(1))/released_timing.rpt ECO_JUDGE=1)

.PHONY: eco-rtl-$(1) eco-synth-$(1)
endef

$(foreach level,lane codec top,$(eval $(call eco_level,$(level),sgc_$(level))))

# $(call eco_view,NAME,LEVEL,CORNER,LIBRARIES)
define eco_view
@mkdir -p $(ECO_VIEWS_$(1))
@echo "metal ECO $(1): views $(3)"
@env $(ECO_ENV_$(1)) RESULTS_DIR=$(ECO_OUT_$(1)) VIEWS_DIR=$(ECO_VIEWS_$(1)) CORNER=$(3) VIEW_LIB_FILES="$(4)" \
  SPEF_FILE=$(ECO_OUT_$(1))/6_final_rcx.spef MODEL_FILE=$(ECO_VIEWS_$(1))/$(2)_$(3)_model.lib $(ROUTER_RUN) flow/views.tcl \
  > $(ECO_VIEWS_$(1))/$(3).log 2>&1 || { tail -n 40 $(ECO_VIEWS_$(1))/$(3).log; exit 1; }
@$(PYTHON) flow/view_margin.py $(call view_margins,$(VIEW_MARGINS_$(2))) $(ECO_VIEWS_$(1))/$(2)_$(3)_model.lib \
  $(ECO_VIEWS_$(1))/$(2)_$(3).lib
endef

# GDS of a partition, and of the top with the partitions' own inside
# $(call eco_partition,NAME,LEVEL)
define eco_partition
$$(ECO_OUT_$(1))/6_final.gds: $$(ECO_OUT_$(1))/6_final.def flow/finish_gds.py
	$$(PYTHON_EXE) flow/finish_gds.py --def $$< --top $(2) --tech $$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  --lef $$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $$(LAYOUT_CELL_LEFS) $$(call platform_lefs,$$(ECO_MACROS_$(1))) \
	  --gds $$(wildcard $$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) --allow-empty "fake(ram|regfile).*" \
	  --out $$@ > $$(ECO_OUT_$(1))/gds.log 2>&1 || { tail -n 20 $$(ECO_OUT_$(1))/gds.log; exit 1; }
	@tail -n 1 $$(ECO_OUT_$(1))/gds.log


$$(ECO_VIEWS_$(1))/$(2).lef $$(ECO_VIEWS_$(1))/$(2)_slow.lib &: $$(ECO_OUT_$(1))/6_final.odb $$(ECO_OUT_$(1))/6_final_rcx.spef \
  flow/views.tcl flow/view_margin.py
	$$(call eco_view,$(1),$(2),slow,$$(call BACKEND_CELL_LIBS,SS) $$(call platform_libs,$$(ECO_MACROS_$(1))))

$$(ECO_VIEWS_$(1))/$(2)_typical.lib: $$(ECO_OUT_$(1))/6_final.odb $$(ECO_OUT_$(1))/6_final_rcx.spef flow/views.tcl flow/view_margin.py
	$$(call eco_view,$(1),$(2),typical,$$(call BACKEND_CELL_LIBS,TT) $$(call platform_libs,$$(ECO_MACROS_$(1))))

$$(ECO_VIEWS_$(1))/$(2)_fast.lib: $$(ECO_OUT_$(1))/6_final.odb $$(ECO_OUT_$(1))/6_final_rcx.spef flow/views.tcl flow/view_margin.py
	$$(call eco_view,$(1),$(2),fast,$$(call BACKEND_CELL_LIBS,FF) $$(call platform_libs,$$(ECO_MACROS_$(1))))

ECO_VIEW_FILES_$(1) := $$(foreach view,$(2).lef $(2)_slow.lib $(2)_typical.lib $(2)_fast.lib,$$(ECO_VIEWS_$(1))/$$(view))

metal-eco-$(1): $$(ECO_OUT_$(1))/6_final.odb $$(ECO_OUT_$(1))/6_final.gds $$(ECO_OUT_$(1))/6_final_rcx.spef \
  $$(ECO_OUT_$(1))/timing.rpt $$(ECO_VIEW_FILES_$(1))

$$(ECO_OUT_$(1))/$(2)_final.png: $$(ECO_OUT_$(1))/6_final.gds flow/gds_picture.py
	$$(PYTHON_EXE) flow/gds_picture.py --gds $$< --layers $$(LAYOUT_PLATFORM)/KLayout/asap7.lyp --out $$@

picture-metal-eco-$(1): $$(ECO_OUT_$(1))/$(2)_final.png

.PHONY: metal-eco-$(1) picture-metal-eco-$(1)
endef

$(eval $(call eco_partition,lane,sgc_lane))
$(eval $(call eco_partition,codec,sgc_codec))

ECO_PART_GDS := $(ECO_LANE_LAYOUT)/6_final.gds $(ECO_CODEC_LAYOUT)/6_final.gds

$(ECO_OUT_top)/6_final.gds: $(ECO_OUT_top)/6_final.def $(ECO_PART_GDS) $(call eco_part_views,.lef) flow/top_gds.py
	$(PYTHON_EXE) flow/top_gds.py --def $< --top sgc_top --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) $(call platform_lefs,fakeregfile_128x64) \
	  $(call eco_part_views,.lef) --gds $(wildcard $(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  --blocks $(ECO_PART_GDS) --allow-empty "fake(ram|regfile).*" \
	  --out $@ > $(ECO_OUT_top)/gds.log 2>&1 || { tail -n 20 $(ECO_OUT_top)/gds.log; exit 1; }
	@tail -n 1 $(ECO_OUT_top)/gds.log

metal-eco-top: $(ECO_OUT_top)/6_final.odb $(ECO_OUT_top)/6_final.gds $(ECO_OUT_top)/6_final_rcx.spef \
  $(ECO_OUT_top)/timing.rpt

.PHONY: metal-eco-top

# directed test of the lane rehearsal: it must fail on the released sources and pass on the patched ones and on the
# netlist that the stage writes
ECO_BENCH ?= eco/$(ECO_NAME_lane)/sgc_lane_nan_tb.sv
ECO_BENCH_TOP ?= sgc_lane_nan_tb
ECO_TESTS := $(ECO_DIR_lane)/tests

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

eco-test-lane-rtl: $(CHECK_CELL_MODELS) $(ECO_BENCH) $(ECO_RTL_DIR_lane)/.patched
	$(call eco_test,rtl,$(ECO_SOURCES_lane),$(CHECK_CELL_MODELS))
	@if [ "$$(cat $(ECO_TESTS)/rtl.status)" != 0 ] || ! grep -q "^BENCH PASS" $(ECO_TESTS)/rtl.log; then \
	  tail -n 20 $(ECO_TESTS)/rtl.log; exit 1; fi
	@echo "directed test passes on the patched sources"

eco-test-lane-netlist: $(CHECK_CELL_MODELS) $(ECO_BENCH) $(ECO_OUT_lane)/6_final.v
	$(call eco_test,netlist,$(ECO_OUT_lane)/6_final.v,$(CHECK_CELL_MODELS))
	@if [ "$$(cat $(ECO_TESTS)/netlist.status)" != 0 ] || ! grep -q "^BENCH PASS" $(ECO_TESTS)/netlist.log; then \
	  tail -n 20 $(ECO_TESTS)/netlist.log; exit 1; fi
	@echo "directed test passes on the netlist of the ECO'd layout"

eco-test-lane: eco-test-lane-released eco-test-lane-rtl eco-test-lane-netlist

# the locked benches of the lane on the patched sources
ECO_LOCKED_TESTS := workload latency rounds wbuf extremes reset ring holds exponents entries

eco-bench-lane: $(CHECK_CELL_MODELS) $(ECO_RTL_DIR_lane)/.patched
	@mkdir -p $(ECO_TESTS)
	@for test in $(ECO_LOCKED_TESTS); do \
	  $(CHECK_TIMEOUT) $(call simulate,sgc_lane_tb,,$(ECO_SOURCES_lane) $(ECO_RAMS) tb/sgc_lane_tb.sv,$(CHECK_CELL_MODELS),test=$$test) \
	    > $(ECO_TESTS)/bench_$$test.log 2>&1 && grep -q "^BENCH PASS" $(ECO_TESTS)/bench_$$test.log \
	    || { tail -n 20 $(ECO_TESTS)/bench_$$test.log; echo "lane bench $$test failed on the patched sources"; exit 1; }; \
	  echo "lane bench $$test passes on the patched sources"; \
	done

# the block's testbench with the patched lane in all four instances
ECO_TOP_TESTS := workload backpressure errors residual hazards lockstep reset_core reset_ring reset_both ring boundary credits
ECO_TOP_RTL = $(foreach file,$(CHECK_RTL_sgc_top),$(if $(filter $(file),$(LANE_RTL)),$(patsubst rtl/%,$(ECO_RTL_DIR_lane)/%,$(file)),$(file)))

eco-bench-top: $(CHECK_CELL_MODELS) $(ECO_RTL_DIR_lane)/.patched
	@mkdir -p $(ECO_TESTS)
	@for test in $(ECO_TOP_TESTS); do \
	  $(CHECK_TIMEOUT) $(call simulate,sgc_top_tb,,$(ECO_TOP_RTL) tb/sgc_top_tb.sv,$(CHECK_CELL_MODELS),test=$$test) \
	    > $(ECO_TESTS)/top_$$test.log 2>&1 && grep -q "^BENCH PASS" $(ECO_TESTS)/top_$$test.log \
	    || { tail -n 20 $(ECO_TESTS)/top_$$test.log; echo "block bench $$test failed with the patched lane"; exit 1; }; \
	  echo "block bench $$test passes with the patched lane"; \
	done

.PHONY: eco-test-lane-released eco-test-lane-rtl eco-test-lane-netlist eco-test-lane eco-bench-lane eco-bench-top

# the block read flat by the project's own check, in both modes and at each grade's period, with the ECO'd lane in
# all four instances
eco-flat-lane: $(ECO_OUT_lane)/6_final.v $(ECO_OUT_lane)/6_final_rcx.spef $(ECO_VIEW_FILES_lane)
	$(MAKE) $(foreach period,$(GRADE_PERIODS),check-flat-p$(period)) CHECKS=$(ECO_DIR_lane)/checks \
	  CHECK_NETLIST_sgc_lane=$(ECO_OUT_lane)/6_final.v CHECK_SPEF_sgc_lane=$(ECO_OUT_lane)/6_final_rcx.spef \
	  CHECK_VIEWS_sgc_lane=$(ECO_VIEWS_lane)/sgc_lane

.PHONY: eco-flat-lane

# the whole rehearsal but for the sign-off runs
eco-rehearsal-lane: metal-eco-lane eco-test-lane eco-bench-lane eco-bench-top eco-flat-lane

.PHONY: eco-rehearsal-lane
