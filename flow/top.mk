# the partitions' views and layouts (flow/layout.mk)
TOP_LAYOUT := $(BUILD)/sgc_top/layout
top_views = $(call top_part_views,$(1))
TOP_BLOCK_GDS := $(foreach level,sgc_lane sgc_codec,$(TOP_PART_$(level))/layout/6_final.gds)

sgc_top_BACKEND_ENV := $(sgc_top_LAYOUT_ENV) SHIFT_SDC_FILE=constraints/sgc_top_shift.sdc \
  RCX_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules FILL_CELLS="$(BACKEND_FILL)" \
  SLOW_LIB_FILES="$(call BACKEND_CELL_LIBS,SS) $(call platform_libs,fakeregfile_128x64) $(call top_views,_slow.lib)" \
  FAST_LIB_FILES="$(call BACKEND_CELL_LIBS,FF) $(call platform_libs,fakeregfile_128x64) $(call top_views,_fast.lib)"

# clock trees, then the routing and finishing stages that the partitions use as well
$(TOP_LAYOUT)/4_cts.odb: $(TOP_LAYOUT)/3_place.def flow/top_cts.tcl flow/scan_order.tcl $(BACKEND_COMMON) \
  $(call top_views,_fast.lib) constraints/sgc_top_func.sdc constraints/sgc_top_shift.sdc
	$(call backend_stage,sgc_top,top_cts,cts)

$(TOP_LAYOUT)/5_1_grt.odb: $(TOP_LAYOUT)/4_cts.odb flow/route_global.tcl $(BACKEND_COMMON)
	$(call backend_stage,sgc_top,route_global,route_global)

$(TOP_LAYOUT)/5_2_route.odb: $(TOP_LAYOUT)/5_1_grt.odb flow/route_detail.tcl $(BACKEND_COMMON)
	$(call backend_stage,sgc_top,route_detail,route_detail)

$(TOP_LAYOUT)/5_3_eco.odb: $(TOP_LAYOUT)/5_2_route.odb flow/eco.tcl flow/top_eco.tcl $(BACKEND_COMMON)
	$(call backend_stage,sgc_top,eco,eco)
	$(call backend_stage,sgc_top,top_eco,eco_lanes)

$(TOP_LAYOUT)/6_final.odb $(TOP_LAYOUT)/6_final.def $(TOP_LAYOUT)/6_final.v $(TOP_LAYOUT)/6_final.spef &: \
  $(TOP_LAYOUT)/5_3_eco.odb flow/finish.tcl $(BACKEND_COMMON)
	$(call backend_stage,sgc_top,finish,finish)

$(TOP_LAYOUT)/6_final_rcx.spef: $(TOP_LAYOUT)/6_final.def $(call top_views,.lef) flow/extract.tcl
	$(call backend_extract,sgc_top)

# the top's layout with the partitions' own inside
$(TOP_LAYOUT)/6_final.gds: $(TOP_LAYOUT)/6_final.def $(TOP_BLOCK_GDS) flow/top_gds.py
	$(PYTHON_EXE) flow/top_gds.py --def $< --top sgc_top --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) $(call platform_lefs,fakeregfile_128x64) \
	  $(call top_views,.lef) --gds $(wildcard $(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  --blocks $(TOP_BLOCK_GDS) --allow-empty "fake(ram|regfile).*" \
	  --out $@ > $(TOP_LAYOUT)/gds.log 2>&1 || { tail -n 20 $(TOP_LAYOUT)/gds.log; exit 1; }
	@tail -n 1 $(TOP_LAYOUT)/gds.log

$(TOP_LAYOUT)/sgc_top_final.png: $(TOP_LAYOUT)/6_final.def flow/picture.tcl
	@env $(sgc_top_LAYOUT_ENV) DEF_FILE=$< IMAGE=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init \
	  -threads $(THREADS) -exit flow/picture.tcl > $(TOP_LAYOUT)/picture_final.log 2>&1 \
	  || { tail -n 20 $(TOP_LAYOUT)/picture_final.log; exit 1; }

$(TOP_LAYOUT)/sgc_top_gds.png: $(TOP_LAYOUT)/6_final.gds flow/gds_picture.py
	$(PYTHON_EXE) flow/gds_picture.py --gds $< --layers $(LAYOUT_PLATFORM)/KLayout/asap7.lyp --size 800 --out $@

cts-top: $(TOP_LAYOUT)/4_cts.odb
route-global-top: $(TOP_LAYOUT)/5_1_grt.odb
route-top: $(TOP_LAYOUT)/5_2_route.odb
eco-top: $(TOP_LAYOUT)/5_3_eco.odb
final-top: $(TOP_LAYOUT)/6_final.odb $(TOP_LAYOUT)/6_final.gds $(TOP_LAYOUT)/6_final_rcx.spef
picture-final-top: $(TOP_LAYOUT)/sgc_top_final.png $(TOP_LAYOUT)/sgc_top_gds.png

.PHONY: cts-top route-global-top route-top eco-top final-top picture-final-top
