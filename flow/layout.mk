LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
LAYOUT_COMMON := flow/read_libraries.tcl flow/checks.tcl flow/query.tcl flow/supplies.tcl
OPENROAD ?= openroad
PYTHON ?= python3

# kit files and cells, the same for every level
LAYOUT_ENV := FLOW_DIR=flow \
  TECH_LEF=$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  TRACKS_TCL=$(LAYOUT_PLATFORM)/openRoad/make_tracks.tcl \
  RC_TCL=$(LAYOUT_PLATFORM)/setRC.tcl \
  PLACE_SITE=asap7sc7p5t \
  TAP_CELL=TAPCELL_ASAP7_75t_R \
  PORT_BUFFER=BUFx2_ASAP7_75t_R \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*"

# $(call layout_level,LEVEL,NAME,NETLIST,MACROS,GRID,FLOORPLAN INPUTS)
define layout_level
$(1)_LAYOUT := $(BUILD)/$(1)/layout
$(1)_LAYOUT_ENV := $(LAYOUT_ENV) DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1)/layout NETLIST=$(3) GRID=$(5) \
  SDC_FILE=constraints/$(1)_func.sdc \
  MACRO_LEFS="$(foreach macro,$(4),$(LAYOUT_PLATFORM)/lef/$(macro).lef)" \
  LIB_FILES="$(LAYOUT_LIBS) $(foreach macro,$(4),$(LAYOUT_PLATFORM)/lib/NLDM/$(macro).lib)"

$(BUILD)/$(1)/layout/1_floorplan.def: $(3) constraints/$(1)_func.sdc flow/settings_$(1).tcl $(LAYOUT_COMMON) \
  flow/floorplan.tcl flow/macros_$(1).tcl flow/pins_$(1).tcl flow/taps.tcl flow/scan_swap.tcl flow/pdn_$(5).tcl $(6)
	$$(call layout_stage,$(1),floorplan)

$(BUILD)/$(1)/layout/2_global_place.def: $(BUILD)/$(1)/layout/1_floorplan.def constraints/$(1)_shift.sdc \
  flow/place_global.tcl flow/scan_stitch.tcl flow/check_mode.tcl
	$$(call layout_stage,$(1),place_global)
	env $$($(1)_LAYOUT_ENV) DEF_FILE=$$@ SDC_FILE=constraints/$(1)_shift.sdc $(ROUTER_RUN) flow/check_mode.tcl \
	  > $(BUILD)/$(1)/layout/check_shift.log 2>&1 || { tail -n 40 $(BUILD)/$(1)/layout/check_shift.log; exit 1; }

$(BUILD)/$(1)/layout/3_place.def: $(BUILD)/$(1)/layout/2_global_place.def flow/place_detail.tcl flow/report_placed.tcl
	$$(call layout_stage,$(1),place_detail)

$(BUILD)/$(1)/layout/$(1).png: $(BUILD)/$(1)/layout/3_place.def flow/picture.tcl
	env $$($(1)_LAYOUT_ENV) DEF_FILE=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit \
	  flow/picture.tcl > $(BUILD)/$(1)/layout/picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/layout/picture.log; exit 1; }

floorplan-$(2): $(BUILD)/$(1)/layout/1_floorplan.def
place-global-$(2): $(BUILD)/$(1)/layout/2_global_place.def
place-$(2): $(BUILD)/$(1)/layout/3_place.def
picture-$(2): $(BUILD)/$(1)/layout/$(1).png

check-floorplan-$(2): $(BUILD)/$(1)/layout/2_global_place.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --settings flow/settings_$(1).tcl \
	  --targets scripts/floorplan_targets.toml \
	  --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,$(4),$(LAYOUT_PLATFORM)/lef/$(macro).lef)

.PHONY: floorplan-$(2) place-global-$(2) place-$(2) picture-$(2) check-floorplan-$(2)
endef

# $(call layout_stage,LEVEL,STAGE)
define layout_stage
mkdir -p $(BUILD)/$(1)/layout
env $($(1)_LAYOUT_ENV) $(ROUTER_RUN) flow/$(2).tcl > $(BUILD)/$(1)/layout/$(2).log 2>&1 \
  || { tail -n 40 $(BUILD)/$(1)/layout/$(2).log; exit 1; }
grep -h "^macros:\|^supplies:\|^constraints:\|^scan \|^placed " $(BUILD)/$(1)/layout/$(2).log || true
endef

$(eval $(call layout_level,sgc_lane,lane,$(LANE_SYNTH)/netlist.v,fakeram7_64x256 fakeram_256x64,partition))
$(eval $(call layout_level,sgc_codec,codec,$(CODEC_SYNTH)/netlist.v,fakeregfile_64x64,partition,flow/south_edge.tcl))

# the lane's flow through global placement, its shift constraints and the floorplan check, as CI runs them
layout-ci: place-global-lane check-floorplan-lane

LANE_EARLY := $(BUILD)/sgc_lane/layout/2_global_place.def

.PHONY: layout-ci
