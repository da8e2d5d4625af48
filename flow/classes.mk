# setup ends that miss in func at SS at one stage (cts, grt or final), each with its path's cells, and their classes
CLASS_STAGE ?= grt
CLASS_DIR = $(BUILD)/classes

define path_classes_level
path-classes-$(2):
	@mkdir -p $(CLASS_DIR)
	env $$($(1)_BACKEND_ENV) CLASS_STAGE=$(CLASS_STAGE) CLASS_OUT=$(CLASS_DIR)/$(1)_$(CLASS_STAGE).tsv \
	  $(ROUTER_RUN) flow/path_classes.tcl > $(CLASS_DIR)/$(1)_$(CLASS_STAGE).log 2>&1 \
	  || { tail -n 30 $(CLASS_DIR)/$(1)_$(CLASS_STAGE).log; exit 1; }
	@grep -h "^path classes" $(CLASS_DIR)/$(1)_$(CLASS_STAGE).log
	$(PYTHON) scripts/path_classes.py --level $(1) $(CLASS_DIR)/$(1)_$(CLASS_STAGE).tsv | tee $(CLASS_DIR)/$(1)_$(CLASS_STAGE).txt

.PHONY: path-classes-$(2)
endef
$(eval $(call path_classes_level,sgc_lane,lane))
$(eval $(call path_classes_level,sgc_codec,codec))
$(eval $(call path_classes_level,sgc_top,top))
