# ran at commit 252f968 and is not part of the build

# the layouts that release 1.6 keeps, against another build: release 1.5's (RELEASE_1_5_BUILD) for the lane with its
# views and the base of the codec's ECO, and the release candidate's (CANDIDATE_BUILD) for the codec's ECO with its
# views and the top, which the candidate built in sgc_top_rebuilt
RELEASE_1_5_BUILD ?=
CANDIDATE_BUILD ?=

check-release-1-5-layouts: final-lane views-lane final-codec scripts/compare_layouts.py
	@test -n "$(RELEASE_1_5_BUILD)" || { echo "give RELEASE_1_5_BUILD, a build folder of release 1.5"; exit 1; }
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/compare_layouts.py --ours $(BUILD) --theirs $(RELEASE_1_5_BUILD) --level sgc_lane --level sgc_codec \
	  --layout-only sgc_codec --report $(CHECKS)/release_1_5_layouts.rpt

check-candidate-layouts: metal-eco-codec final-top scripts/compare_layouts.py
	@test -n "$(CANDIDATE_BUILD)" || { echo "give CANDIDATE_BUILD, the build folder of the release candidate"; exit 1; }
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/compare_layouts.py --ours $(BUILD) --theirs $(CANDIDATE_BUILD) --level sgc_codec --level sgc_top \
	  --ours-folder sgc_codec=$(notdir $(ECO_DIR_codec)) --theirs-folder sgc_codec=sgc_codec_eco \
	  --theirs-folder sgc_top=sgc_top_rebuilt/sgc_top --final-only sgc_codec --layout-only sgc_top \
	  --report $(CHECKS)/candidate_layouts.rpt

.PHONY: check-release-1-5-layouts check-candidate-layouts
