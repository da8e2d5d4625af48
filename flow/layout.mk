LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
# the kit keeps a later release of one fast library beside the first, and only the first matches the others
LAYOUT_LIBS_slow := $(foreach vt,LVT RVT SLVT,$(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
LAYOUT_LIBS_fast := $(filter-out %_250407.lib.gz,  $(foreach vt,LVT RVT SLVT,$(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))
LAYOUT_CELL_LEFS := $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_COMMON := flow/read_libraries.tcl flow/checks.tcl flow/query.tcl flow/supplies.tcl
OPENROAD ?= openroad
PYTHON ?= python3

platform_lefs = $(foreach macro,$(1),$(LAYOUT_PLATFORM)/lef/$(macro).lef)
platform_libs = $(foreach macro,$(1),$(LAYOUT_PLATFORM)/lib/NLDM/$(macro).lib)

# kit files and cells, the same for every level
LAYOUT_ENV := FLOW_DIR=flow \
  TECH_LEF=$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(LAYOUT_CELL_LEFS)" \
  TRACKS_TCL=$(LAYOUT_PLATFORM)/openRoad/make_tracks.tcl \
  RC_TCL=$(LAYOUT_PLATFORM)/setRC.tcl \
  PLACE_SITE=asap7sc7p5t \
  TAP_CELL=TAPCELL_ASAP7_75t_R \
  PORT_BUFFER=BUFx2_ASAP7_75t_R \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*"

# $(call layout_stage,LEVEL,STAGE SCRIPT,LOG,SETTINGS)
define layout_stage
@mkdir -p $(BUILD)/$(1)/layout
@echo "layout $(1): $(3)"
@env $($(1)_LAYOUT_ENV) $(4) $(ROUTER_RUN) flow/$(2).tcl > $(BUILD)/$(1)/layout/$(3).log 2>&1 \
  || { tail -n 40 $(BUILD)/$(1)/layout/$(3).log; exit 1; }
@grep -h "^macros:\|^supplies:\|^constraints:\|^scan \|^placed \|^spares: [0-9]" $(BUILD)/$(1)/layout/$(3).log || true
endef

# $(call layout_level,LEVEL,NAME,NETLIST,MACRO LEFS,MACRO LIBS SLOW,MACRO LIBS FAST,GRID,FLOORPLAN INPUTS)
define layout_level
$(1)_LAYOUT_ENV := $(LAYOUT_ENV) DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1)/layout NETLIST=$(3) GRID=$(7) \
  SDC_FILE=constraints/$(1)_func.sdc MACRO_LEFS="$(4)" LIB_FILES="$(LAYOUT_LIBS_slow) $(5)"

$(BUILD)/$(1)/layout/1_floorplan.def: $(3) constraints/$(1)_func.sdc flow/settings_$(1).tcl $(LAYOUT_COMMON) \
  flow/floorplan.tcl flow/macros_$(1).tcl flow/pins_$(1).tcl flow/taps.tcl flow/scan_swap.tcl flow/pdn_$(7).tcl $(8)
	$$(call layout_stage,$(1),floorplan,floorplan)

$(BUILD)/$(1)/layout/2_global_place.def: $(BUILD)/$(1)/layout/1_floorplan.def constraints/$(1)_shift.sdc \
  flow/place_global.tcl flow/scan_stitch.tcl flow/check_mode.tcl
	$$(call layout_stage,$(1),place_global,place_global)
	$$(call layout_stage,$(1),check_mode,check_shift,DEF_FILE=$$@ SDC_FILE=constraints/$(1)_shift.sdc)

# spare cells for later metal-only fixes
$(BUILD)/$(1)/layout/2_spares.def: $(BUILD)/$(1)/layout/2_global_place.def flow/spares.tcl
	$$(call layout_stage,$(1),spares,spares,$$(SPARES_ENV_$(1)))

$(BUILD)/$(1)/layout/3_place.def: $(BUILD)/$(1)/layout/2_spares.def flow/place_detail.tcl flow/report_placed.tcl
	$$(call layout_stage,$(1),place_detail,place_detail)

# one timing view a session, since a session with both corners gives the fast view the slow clock-to-output
$(BUILD)/$(1)/layout/$(1).lef $(BUILD)/$(1)/layout/$(1)_slow.lib &: $(BUILD)/$(1)/layout/3_place.def flow/abstract.tcl
	$$(call layout_stage,$(1),abstract,abstract_slow,CORNER=slow)

$(BUILD)/$(1)/layout/$(1)_fast.lib: $(BUILD)/$(1)/layout/3_place.def flow/abstract.tcl
	$$(call layout_stage,$(1),abstract,abstract_fast,CORNER=fast LIB_FILES="$(LAYOUT_LIBS_fast) $(6)")

$(BUILD)/$(1)/layout/$(1).png: $(BUILD)/$(1)/layout/3_place.def flow/picture.tcl
	@env $$($(1)_LAYOUT_ENV) DEF_FILE=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit \
	  flow/picture.tcl > $(BUILD)/$(1)/layout/picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/layout/picture.log; exit 1; }

floorplan-$(2): $(BUILD)/$(1)/layout/1_floorplan.def
place-global-$(2): $(BUILD)/$(1)/layout/2_global_place.def
spares-$(2): $(BUILD)/$(1)/layout/2_spares.def
place-$(2): $(BUILD)/$(1)/layout/3_place.def
abstract-$(2): $(BUILD)/$(1)/layout/$(1).lef $(BUILD)/$(1)/layout/$(1)_slow.lib $(BUILD)/$(1)/layout/$(1)_fast.lib
picture-$(2): $(BUILD)/$(1)/layout/$(1).png

check-floorplan-$(2): $(BUILD)/$(1)/layout/2_global_place.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --settings flow/settings_$(1).tcl \
	  --targets scripts/floorplan_targets.toml \
	  --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) $(4)

.PHONY: floorplan-$(2) place-global-$(2) spares-$(2) place-$(2) abstract-$(2) picture-$(2) check-floorplan-$(2)
endef

# the top plans its spare groups for a reach of 28 um over every free row site, not only where logic stands, since
# a repair buffer of its first layout with the close lay 31.4 um from the nearest group. the check still holds every
# cell to 30 um, and the partitions keep the plan of release 1.5.
SPARES_ENV_sgc_top := SPARE_PLAN_REACH=28

LANE_LAYOUT := $(BUILD)/sgc_lane/layout

$(eval $(call layout_level,sgc_lane,lane,$(LANE_SYNTH)/netlist.v,\
  $(call platform_lefs,fakeram7_64x256 fakeram_256x64),\
  $(call platform_libs,fakeram7_64x256 fakeram_256x64),$(call platform_libs,fakeram7_64x256 fakeram_256x64),partition))

$(eval $(call layout_level,sgc_codec,codec,$(CODEC_SYNTH)/netlist.v,\
  $(call platform_lefs,fakeregfile_64x64),\
  $(call platform_libs,fakeregfile_64x64),$(call platform_libs,fakeregfile_64x64),partition,flow/south_edge.tcl))

# the top reads the routed partitions as blocks, from the views that the back end writes. another build folder may
# hand either in.
TOP_PART_sgc_lane ?= $(BUILD)/sgc_lane
TOP_PART_sgc_codec ?= $(BUILD)/sgc_codec
top_part_views = $(foreach level,sgc_lane sgc_codec,$(TOP_PART_$(level))/views/$(level)$(1))
TOP_BLOCK_VIEWS := $(foreach view,.lef _slow.lib _fast.lib,$(call top_part_views,$(view)))
$(eval $(call layout_level,sgc_top,top,$(TOP_SYNTH)/netlist.v,\
  $(call platform_lefs,fakeregfile_128x64) $(call top_part_views,.lef),\
  $(call platform_libs,fakeregfile_128x64) $(call top_part_views,_slow.lib),\
  $(call platform_libs,fakeregfile_128x64) $(call top_part_views,_fast.lib),top,\
  flow/south_edge.tcl $(TOP_BLOCK_VIEWS)))

# the lane's flow through global placement, its shift constraints and the floorplan check, as CI runs them
layout-ci: place-global-lane check-floorplan-lane

LANE_EARLY := $(LANE_LAYOUT)/2_global_place.def

.PHONY: layout-ci
