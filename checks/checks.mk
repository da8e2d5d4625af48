CHECKS ?= $(BUILD)/checks
CHECK_LEVELS := sgc_lane sgc_codec sgc_top
CHECK_TIMEOUT := timeout 1800

# sources of each level
CHECK_RAMS := ram/fakeram7_64x256.sv ram/fakeram_256x64.sv ram/fakeregfile_64x64.sv ram/fakeregfile_128x64.sv
CHECK_RTL_sgc_lane := $(LANE_RTL) ram/fakeram7_64x256.sv ram/fakeram_256x64.sv
CHECK_RTL_sgc_codec := $(CODEC_RTL) ram/fakeregfile_64x64.sv
CHECK_RTL_sgc_top := $(TOP_RTL) $(filter-out $(TOP_RTL),$(LANE_RTL) $(CODEC_RTL)) $(CHECK_RAMS)

# final netlists of each level
CHECK_NETLIST_sgc_lane ?= $(BUILD)/sgc_lane/layout/6_final.v
CHECK_NETLIST_sgc_codec ?= $(BUILD)/sgc_codec/layout/6_final.v
CHECK_NETLIST_sgc_top ?= $(BUILD)/sgc_top/layout/6_final.v
CHECK_BLOCK_NETLISTS = $(CHECK_NETLIST_sgc_top) $(CHECK_NETLIST_sgc_lane) $(CHECK_NETLIST_sgc_codec)

# $(call run_bench,NAME,TOP,DEFINES,SOURCES,PLUSARGS,PASS LINE)
define run_bench
@mkdir -p $(CHECKS)
@echo "check $(1)"
@$(CHECK_TIMEOUT) $(call simulate,$(2),$(3),$(4),$(CHECK_CELL_MODELS),$(5)) > $(CHECKS)/$(1).log 2>&1 \
  || { tail -n 20 $(CHECKS)/$(1).log; echo "$(1) failed, see $(CHECKS)/$(1).log"; exit 1; }
@grep -h "^$(6)" $(CHECKS)/$(1).log || { echo "$(1): no verdict in $(CHECKS)/$(1).log"; exit 1; }
endef

# the kit's cell models, in every threshold
CHECK_CELL_MODELS := $(CHECKS)/cells.v
$(CHECK_CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) checks/cell_models.py $(LAYOUT_PLATFORM)/verilog/stdcell > $@.part && mv $@.part $@

# four-state reset
reset_x_define_sgc_lane := RESET_X_LANE
reset_x_define_sgc_codec := RESET_X_CODEC
reset_x_netlists_sgc_lane = $(CHECK_NETLIST_sgc_lane) ram/fakeram7_64x256.sv ram/fakeram_256x64.sv
reset_x_netlists_sgc_codec = $(CHECK_NETLIST_sgc_codec) ram/fakeregfile_64x64.sv
reset_x_netlists_sgc_top = $(CHECK_BLOCK_NETLISTS) $(CHECK_RAMS)

define reset_x_level
check-reset-x-$(1): $(CHECK_CELL_MODELS) tb/reset_x_tb.sv $(CHECK_RTL_$(1))
	$$(call run_bench,reset_x_rtl_$(1),reset_x_tb,$(reset_x_define_$(1)),$(CHECK_RTL_$(1)) tb/reset_x_tb.sv,,reset_x: $(1) pass)

check-reset-x-netlist-$(1): $(CHECK_CELL_MODELS) tb/reset_x_tb.sv $$(reset_x_netlists_$(1))
	$$(call run_bench,reset_x_netlist_$(1),reset_x_tb,$(reset_x_define_$(1)),$$(reset_x_netlists_$(1)) tb/reset_x_tb.sv,,reset_x: $(1) pass)

.PHONY: check-reset-x-$(1) check-reset-x-netlist-$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call reset_x_level,$(level))))

check-reset-x: $(foreach level,$(CHECK_LEVELS),check-reset-x-$(level))
check-reset-x-netlist: $(foreach level,$(CHECK_LEVELS),check-reset-x-netlist-$(level))

.PHONY: check-reset-x check-reset-x-netlist

# scan shift through every chain of the stitched netlists
scan_define_sgc_lane := SCAN_SHIFT_LANE
scan_define_sgc_codec := SCAN_SHIFT_CODEC
scan_chains_sgc_lane := 5
scan_chains_sgc_codec := 5
scan_chains_sgc_top := 28

define scan_level
$(CHECKS)/scan/$(1).chains: $$(reset_x_netlists_$(1)) checks/scan_chains.py
	@mkdir -p $$(@D)
	$(PYTHON) checks/scan_chains.py --top $(1) --chains $(scan_chains_$(1)) --table $$@.part --report $(CHECKS)/scan/$(1).rpt \
	  $$(filter %.v,$$(reset_x_netlists_$(1)))
	@mv $$@.part $$@

check-scan-$(1): $(CHECKS)/scan/$(1).chains $(CHECK_CELL_MODELS) tb/scan_shift_tb.sv
	$$(call run_bench,scan/$(1),scan_shift_tb,$(scan_define_$(1)),$$(reset_x_netlists_$(1)) tb/scan_shift_tb.sv,\
	  chains=$(CHECKS)/scan/$(1).chains,scan_shift: $(1) pass)

.PHONY: check-scan-$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_level,$(level))))

# the top's run holds all 28 chains
check-scan: check-scan-sgc_top

.PHONY: check-scan
