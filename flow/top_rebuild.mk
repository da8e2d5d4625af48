# the top rebuilt in all layers from the patched sources, for a change that its spares cannot take: synthesis and the
# whole back end in a build folder of its own, on the codec's ECO'd layout and views and the released lane
REBUILD_DIR_top ?= $(BUILD)/sgc_top_rebuilt
REBUILD_PARTS_top := $(REBUILD_DIR_top)/parts
REBUILD_LAYOUT_top := $(REBUILD_DIR_top)/sgc_top/layout

# the partitions where the top's flow looks for them, one folder a level, linked relatively so that a copy of the
# build folder keeps its own
$(REBUILD_PARTS_top)/.linked:
	mkdir -p $(REBUILD_PARTS_top)
	ln -sfn $$(realpath -m --relative-to=$(REBUILD_PARTS_top) $(BUILD)/sgc_lane) $(REBUILD_PARTS_top)/sgc_lane
	ln -sfn $$(realpath -m --relative-to=$(REBUILD_PARTS_top) $(ECO_DIR_codec)) $(REBUILD_PARTS_top)/sgc_codec
	touch $@

# make decides within the folder whether a stage is out of date, as for the release's own top. The spare stage adds
# groups until every free row site lies within REBUILD_SPARE_PLAN_REACH of one, since the repair of the first rebuild
# put a buffer 31.4 um from its nearest group, where no logic had stood; the check still holds every cell to 30 um. A
# new plan reach starts the top again from that stage.
REBUILD_SPARE_PLAN_REACH ?= 28

rebuild-top: metal-eco-codec $(ECO_RTL_DIR_top)/.patched $(ECO_DIR_top)/sgc_top.json $(REBUILD_PARTS_top)/.linked
	@if [ "$$(cat $(REBUILD_DIR_top)/spare_plan_reach 2>/dev/null)" != "$(REBUILD_SPARE_PLAN_REACH)" ]; then \
	  rm -f $(REBUILD_LAYOUT_top)/2_spares.def; echo $(REBUILD_SPARE_PLAN_REACH) > $(REBUILD_DIR_top)/spare_plan_reach; fi
	SPARE_PLAN_REACH=$(REBUILD_SPARE_PLAN_REACH) $(MAKE) final-top picture-final-top BUILD=$(REBUILD_DIR_top) \
	  TOP_PARTS=$(REBUILD_PARTS_top) TOP_RTL="$(ECO_SOURCES_top)"

.PHONY: rebuild-top

# the project's checks on the candidate: the codec's ECO, the rebuilt top and the released lanes
CANDIDATE_CHECK_VARS = CHECKS=$(REBUILD_DIR_top)/checks \
  CHECK_NETLIST_sgc_codec=$(ECO_OUT_codec)/6_final.v CHECK_SPEF_sgc_codec=$(ECO_OUT_codec)/6_final_rcx.spef \
  CHECK_DEF_sgc_codec=$(ECO_OUT_codec)/6_final.def CHECK_VIEWS_sgc_codec=$(ECO_VIEWS_codec)/sgc_codec \
  CHECK_SPARES_USED_sgc_codec=$(ECO_OUT_codec)/spares_used.tsv \
  CHECK_NETLIST_sgc_top=$(REBUILD_LAYOUT_top)/6_final.v CHECK_SPEF_sgc_top=$(REBUILD_LAYOUT_top)/6_final_rcx.spef \
  CHECK_DEF_sgc_top=$(REBUILD_LAYOUT_top)/6_final.def CHECK_INSERTED_sgc_top=$(REBUILD_LAYOUT_top)/2_spares.def

candidate-checks-grades: rebuild-top
	$(MAKE) checks-grades $(CANDIDATE_CHECK_VARS)

candidate-flat: rebuild-top
	$(MAKE) $(foreach period,$(GRADE_PERIODS),check-flat-p$(period)) $(CANDIDATE_CHECK_VARS)

.PHONY: candidate-checks-grades candidate-flat

# sign-off of the rebuilt top on its own configurations, the top of a grade reading the codec's run of that grade
define rebuild_grade
signoff-rebuilt-top-$(1): rebuild-top
	signoff run signoff/sgc_top_rebuilt$(GRADE_SUFFIX_$(1)).toml -D build=$$(BUILD) -D eco=$$(ECO_DIR_top) \
	  -D rebuilt=$$(REBUILD_DIR_top) -D codec=$$(ECO_DIR_codec) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) \
	  --out $$(BUILD)/signoff/sgc_top_rebuilt$(GRADE_SUFFIX_$(1))

.PHONY: signoff-rebuilt-top-$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call rebuild_grade,$(grade))))

$(eval $(call eco_grades,signoff-rebuilt-top))

# pictures of the candidate's changed levels: the codec's routed metals after its ECO, and the rebuilt top's
$(ECO_OUT_codec)/sgc_codec_final.png: $(ECO_OUT_codec)/6_final.gds flow/gds_picture.py
	$(PYTHON_EXE) flow/gds_picture.py --gds $< --layers $(LAYOUT_PLATFORM)/KLayout/asap7.lyp --out $@

candidate-pictures: $(ECO_OUT_codec)/sgc_codec_final.png rebuild-top

.PHONY: candidate-pictures
