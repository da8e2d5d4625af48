# both corners of the cells, without the later SIMPLE release that the kit keeps beside the FF library
BACKEND_CELL_LIBS = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))

BACKEND_FILL := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PYTHON_EXE ?= python3
BACKEND_COMMON := $(LAYOUT_COMMON) flow/route_libraries.tcl flow/route_reports.tcl flow/route_modes.tcl

# $(call backend_level,LEVEL,NAME,MACROS)
define backend_level
$(1)_BACKEND_ENV := $($(1)_LAYOUT_ENV) SHIFT_SDC_FILE=constraints/$(1)_shift.sdc RCX_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules FILL_CELLS="$(BACKEND_FILL)" \
  SLOW_LIB_FILES="$(call BACKEND_CELL_LIBS,SS) $(call platform_libs,$(3))" \
  FAST_LIB_FILES="$(call BACKEND_CELL_LIBS,FF) $(call platform_libs,$(3))"

$(BUILD)/$(1)/layout/4_cts.odb: $(BUILD)/$(1)/layout/3_place.def flow/cts.tcl flow/scan_order.tcl $(BACKEND_COMMON) \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	$$(call backend_stage,$(1),cts,cts)

$(BUILD)/$(1)/layout/5_1_grt.odb: $(BUILD)/$(1)/layout/4_cts.odb flow/route_global.tcl $(BACKEND_COMMON)
	$$(call backend_stage,$(1),route_global,route_global)

$(BUILD)/$(1)/layout/5_2_route.odb: $(BUILD)/$(1)/layout/5_1_grt.odb flow/route_detail.tcl $(BACKEND_COMMON)
	$$(call backend_stage,$(1),route_detail,route_detail)

$(BUILD)/$(1)/layout/5_3_eco.odb: $(BUILD)/$(1)/layout/5_2_route.odb flow/eco.tcl $(BACKEND_COMMON)
	$$(call backend_stage,$(1),eco,eco)

$(BUILD)/$(1)/layout/6_final.odb $(BUILD)/$(1)/layout/6_final.def $(BUILD)/$(1)/layout/6_final.v \
  $(BUILD)/$(1)/layout/6_final.spef &: \
  $(BUILD)/$(1)/layout/5_3_eco.odb flow/finish.tcl $(BACKEND_COMMON)
	$$(call backend_stage,$(1),finish,finish)

$(BUILD)/$(1)/layout/6_final.gds: $(BUILD)/$(1)/layout/6_final.def flow/finish_gds.py
	$(PYTHON_EXE) flow/finish_gds.py --def $$< --top $(1) --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) $(call platform_lefs,$(3)) \
	  --gds $(wildcard $(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) --allow-empty "fake(ram|regfile).*" \
	  --out $$@ > $(BUILD)/$(1)/layout/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/layout/gds.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/layout/gds.log

# parasitics as sign-off extracts them, which the views and the checks read. the router's own extraction, which
# finishing writes as 6_final.spef for its last reports, reads 6% to 9% more capacitance and no via resistance.
$(BUILD)/$(1)/layout/6_final_rcx.spef: $(BUILD)/$(1)/layout/6_final.def flow/extract.tcl
	$$(call backend_extract,$(1))

# one timing view a session, each corner from its own libraries
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib &: $(BUILD)/$(1)/layout/6_final.odb \
  $(BUILD)/$(1)/layout/6_final_rcx.spef flow/views.tcl flow/view_margin.py
	$$(call backend_view,$(1),slow,$(call BACKEND_CELL_LIBS,SS) $(call platform_libs,$(3)))

$(BUILD)/$(1)/views/$(1)_typical.lib: $(BUILD)/$(1)/layout/6_final.odb $(BUILD)/$(1)/layout/6_final_rcx.spef \
  flow/views.tcl flow/view_margin.py
	$$(call backend_view,$(1),typical,$(call BACKEND_CELL_LIBS,TT) $(call platform_libs,$(3)))

$(BUILD)/$(1)/views/$(1)_fast.lib: $(BUILD)/$(1)/layout/6_final.odb $(BUILD)/$(1)/layout/6_final_rcx.spef \
  flow/views.tcl flow/view_margin.py
	$$(call backend_view,$(1),fast,$(call BACKEND_CELL_LIBS,FF) $(call platform_libs,$(3)))

$(BUILD)/$(1)/layout/$(1)_final.png: $(BUILD)/$(1)/layout/6_final.gds flow/gds_picture.py
	$(PYTHON_EXE) flow/gds_picture.py --gds $$< --layers $(LAYOUT_PLATFORM)/KLayout/asap7.lyp --out $$@

cts-$(2): $(BUILD)/$(1)/layout/4_cts.odb
route-global-$(2): $(BUILD)/$(1)/layout/5_1_grt.odb
route-$(2): $(BUILD)/$(1)/layout/5_2_route.odb
eco-$(2): $(BUILD)/$(1)/layout/5_3_eco.odb
final-$(2): $(BUILD)/$(1)/layout/6_final.odb $(BUILD)/$(1)/layout/6_final.gds $(BUILD)/$(1)/layout/6_final_rcx.spef
picture-final-$(2): $(BUILD)/$(1)/layout/$(1)_final.png
views-$(2): $(foreach view,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib,$(BUILD)/$(1)/views/$(view))

.PHONY: cts-$(2) route-global-$(2) route-$(2) eco-$(2) final-$(2) views-$(2) picture-final-$(2)
endef

# $(call backend_stage,LEVEL,SCRIPT,LOG)
define backend_stage
@mkdir -p $(BUILD)/$(1)/layout
@echo "back end $(1): $(3)"
@env $($(1)_BACKEND_ENV) $(ROUTER_RUN) flow/$(2).tcl > $(BUILD)/$(1)/layout/$(3).log 2>&1 \
  || { tail -n 40 $(BUILD)/$(1)/layout/$(3).log; exit 1; }
@grep -h "^clock tree\|^cts\|timing:\|^route\|^eco\|^antenna\|^final\|^views" $(BUILD)/$(1)/layout/$(3).log || true
endef

# $(call backend_extract,LEVEL)
define backend_extract
@echo "back end $(1): extraction"
@env $($(1)_BACKEND_ENV) SPEF_FILE=$(BUILD)/$(1)/layout/6_final_rcx.spef.part \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl > $(BUILD)/$(1)/layout/extract.log 2>&1 \
  || { tail -n 40 $(BUILD)/$(1)/layout/extract.log; exit 1; }
@mv $(BUILD)/$(1)/layout/6_final_rcx.spef.part $(BUILD)/$(1)/layout/6_final_rcx.spef
endef

# a Liberty input is one lumped capacitance, so a timing view cannot give the delay of a driver into a long port net
# as the routed net gives it. each level's views carry that residual as pessimism, in ps, with about half a ps over the
# largest residual seen for layouts to come: on every input's setup and hold check, off every output's early
# clock-to-output arc and on its late one. the largest were those of release 1.1, but for the lane's input hold, which
# reached 2.98 ps at li_data[19] on the release 1.4 layout.
VIEW_MARGINS_sgc_codec := 2.0 9.5 2.0 0.5
VIEW_MARGINS_sgc_lane := 1.0 3.5 1.0 0.5
view_margins = --setup $(word 1,$(1)) --hold $(word 2,$(1)) --output $(word 3,$(1)) --output-late $(word 4,$(1))

# $(call backend_view,LEVEL,CORNER,LIBRARIES)
define backend_view
@mkdir -p $(BUILD)/$(1)/views
@echo "views $(1): $(2)"
@env $($(1)_BACKEND_ENV) VIEWS_DIR=$(BUILD)/$(1)/views CORNER=$(2) VIEW_LIB_FILES="$(3)" \
  SPEF_FILE=$(BUILD)/$(1)/layout/6_final_rcx.spef MODEL_FILE=$(BUILD)/$(1)/views/$(1)_$(2)_model.lib \
  $(ROUTER_RUN) flow/views.tcl > $(BUILD)/$(1)/views/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(1)/views/$(2).log; exit 1; }
@$(PYTHON) flow/view_margin.py $(call view_margins,$(VIEW_MARGINS_$(1))) $(BUILD)/$(1)/views/$(1)_$(2)_model.lib \
  $(BUILD)/$(1)/views/$(1)_$(2).lib
endef

$(eval $(call backend_level,sgc_lane,lane,fakeram7_64x256 fakeram_256x64))
$(eval $(call backend_level,sgc_codec,codec,fakeregfile_64x64))
