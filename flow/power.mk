# power of each level and of the block by unit, from the sign-off runs of each grade on a build
POWER_OUT ?= $(BUILD)/power

define power_grade
power-breakdown-$(1):
	$(PYTHON) scripts/power_breakdown.py --build $(BUILD) --suffix "$(GRADE_SUFFIX_$(1))" --out $(POWER_OUT)/$(1) \
	  $(foreach level,sgc_lane sgc_codec,--views $(level)=$(TOP_PART_$(level))/views)

.PHONY: power-breakdown-$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call power_grade,$(grade))))

power-breakdown: $(foreach grade,$(GRADES),power-breakdown-$(grade))

# leakage at the slow corner, one power run a level; the top reads the partitions' runs of its grade in $(BUILD)/signoff
POWER_SS_OUT ?= $(BUILD)/signoff
POWER_SS_JOBS ?= 4

# $(call power_ss_run,CONFIGURATION)
power_ss_run = signoff run signoff/power_ss/$(1).toml $(call signoff_vars,$(1)) -j $(POWER_SS_JOBS) --only power \
  --out $(POWER_SS_OUT)/$(1).power_ss

define power_ss_grade
power-ss-lane-$(1):
	$$(call power_ss_run,sgc_lane$(GRADE_SUFFIX_$(1)))

power-ss-codec-$(1):
	$$(call power_ss_run,sgc_codec$(GRADE_SUFFIX_$(1)))

power-ss-top-$(1):
	$$(call power_ss_run,sgc_top$(GRADE_SUFFIX_$(1)))

.PHONY: power-ss-lane-$(1) power-ss-codec-$(1) power-ss-top-$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call power_ss_grade,$(grade))))

# one run at a time
power-ss-lane power-ss-codec power-ss-top: power-ss-%:
	@failed=""; for grade in $(GRADES); do $(MAKE) power-ss-$*-$$grade || failed="$$failed $$grade"; done; \
	  test -z "$$failed" || { echo "power-ss-$* failed at grade$$failed"; exit 1; }

.PHONY: power-breakdown power-ss-lane power-ss-codec power-ss-top
