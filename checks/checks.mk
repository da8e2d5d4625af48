CHECKS ?= $(BUILD)/checks
CHECK_LEVELS := sgc_lane sgc_codec sgc_top

# the core period that the checks time the func constraints at, in ps; it never touches the build's own period. what
# the func constraints time lies in a folder for each period ($(CHECKS)/p909), and the shift constraints, which don't
# read the period, give reports that serve every grade.
CHECK_PERIOD ?= $(CORE_PERIOD)
CHECK_PERIODS := $(sort $(GRADE_PERIODS) $(CHECK_PERIOD))
check_periods = $(if $(filter func,$(1)),$(CHECK_PERIODS),-)
check_dir = $(if $(filter -,$(1)),$(CHECKS),$(CHECKS)/p$(1))
check_period_env = $(if $(filter -,$(1)),-u CORE_PERIOD,CORE_PERIOD=$(1))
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

# layouts and parasitics of each level, and the views of the partitions that the top's layout read
CHECK_MODES := func shift
CHECK_CORNERS := slow fast
CHECK_CLOCK_CORNERS := slow typical fast
CHECK_SDC_DIR ?= constraints
CHECK_DEF_sgc_lane ?= $(BUILD)/sgc_lane/layout/6_final.def
CHECK_DEF_sgc_codec ?= $(BUILD)/sgc_codec/layout/6_final.def
CHECK_DEF_sgc_top ?= $(BUILD)/sgc_top/layout/6_final.def
CHECK_SPEF_sgc_lane ?= $(BUILD)/sgc_lane/layout/6_final_rcx.spef
CHECK_SPEF_sgc_codec ?= $(BUILD)/sgc_codec/layout/6_final_rcx.spef
CHECK_SPEF_sgc_top ?= $(BUILD)/sgc_top/layout/6_final_rcx.spef
CHECK_VIEWS_sgc_lane ?= $(BUILD)/sgc_lane/views/sgc_lane
CHECK_VIEWS_sgc_codec ?= $(BUILD)/sgc_codec/views/sgc_codec
CHECK_PARTITION_SPEFS = u_codec $(CHECK_SPEF_sgc_codec) $(foreach lane,0 1 2 3,u_lane$(lane) $(CHECK_SPEF_sgc_lane))

# kit views of each level, with the partitions as blocks at the top
CHECK_MACROS_sgc_lane := fakeram7_64x256 fakeram_256x64
CHECK_MACROS_sgc_codec := fakeregfile_64x64
CHECK_MACROS_sgc_top := fakeregfile_128x64
CHECK_MACROS_block := $(foreach level,$(CHECK_LEVELS),$(CHECK_MACROS_$(level)))
CHECK_TECH_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS)
check_lefs = $(CHECK_TECH_LEFS) $(call platform_lefs,$(CHECK_MACROS_$(1))) \
  $(if $(filter sgc_top,$(1)),$(CHECK_VIEWS_sgc_lane).lef $(CHECK_VIEWS_sgc_codec).lef)

# cell libraries of each corner
CHECK_KIT_slow := SS
CHECK_KIT_typical := TT
CHECK_KIT_fast := FF
check_libs = $(call BACKEND_CELL_LIBS,$(CHECK_KIT_$(2))) $(call platform_libs,$(CHECK_MACROS_$(1))) \
  $(if $(filter sgc_top,$(1)),$(CHECK_VIEWS_sgc_lane)_$(2).lib $(CHECK_VIEWS_sgc_codec)_$(2).lib)

check_sdc = $(CHECK_SDC_DIR)/$(if $(filter block,$(1)),sgc_top,$(1))_$(2).sdc

# $(call check_session,SCRIPT,LEVEL,MODE,CORNER,LOG,SETTINGS,PERIOD)
# one corner a session, as sign-off times them
define check_session
@mkdir -p $(dir $(5))
@env $(call check_period_env,$(7)) CHECK_LEVEL=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_LEFS="$(call check_lefs,$(2))" \
  CHECK_LIBS="$(call check_libs,$(2),$(4))" CHECK_SDC=$(call check_sdc,$(2),$(3)) \
  CHECK_DEF= CHECK_NETLISTS= CHECK_TOP= CHECK_SPEFS= CHECK_BLOCKS="sgc_lane sgc_codec" RC_TCL=$(LAYOUT_PLATFORM)/setRC.tcl \
  $(6) $(CHECK_TIMEOUT) $(ROUTER_RUN) $(1) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }
endef

# clock tree of every level from its final layout and extracted parasitics, and of the block flat from the final netlists
# and parasitics, at each period in func
check_clock_table = $(call check_dir,$(4))/clock/$(1)_$(2)_$(3).tsv

# $(call clock_level,LEVEL,MODE,CORNER,PERIOD)
define clock_level
$(call check_clock_table,$(1),$(2),$(3),$(4)): $(CHECK_DEF_$(1)) $(CHECK_SPEF_$(1)) $(call check_sdc,$(1),$(2)) \
  checks/clock_tree.tcl checks/load_design.tcl
	@echo "clock tree $(1) $(2) $(3)$(if $(filter -,$(4)),, at $(4) ps)"
	$$(call check_session,checks/clock_tree.tcl,$(1),$(2),$(3),$$(basename $$@).log,\
	  CHECK_DEF=$(CHECK_DEF_$(1)) CHECK_SPEFS=". $(CHECK_SPEF_$(1))" CHECK_TABLE=$$@.part,$(4))
	@mv $$@.part $$@
endef

# the block read flat takes the levels' parasitics joined at the partition pins into one file, so that each net through
# a partition pin is one network from its driver to every load, whichever level either lies in
CHECK_FLAT_SPEF = $(CHECKS)/flat/sgc_top.spef

$(CHECK_FLAT_SPEF): $(CHECK_SPEF_sgc_top) $(CHECK_SPEF_sgc_codec) $(CHECK_SPEF_sgc_lane) checks/merge_spef.py
	@mkdir -p $(@D)
	$(PYTHON) checks/merge_spef.py --top $(CHECK_SPEF_sgc_top) --partitions $(CHECK_PARTITION_SPEFS) \
	  --report $(CHECKS)/flat/sgc_top_spef.rpt -o $@.part || { rm -f $@.part; exit 1; }
	@mv $@.part $@

# $(call clock_block,MODE,CORNER,PERIOD)
define clock_block
$(call check_clock_table,block,$(1),$(2),$(3)): $(CHECK_BLOCK_NETLISTS) $(CHECK_FLAT_SPEF) $(call check_sdc,block,$(1)) \
  checks/clock_tree.tcl checks/load_design.tcl
	@echo "clock tree block $(1) $(2)$(if $(filter -,$(3)),, at $(3) ps)"
	$$(call check_session,checks/clock_tree.tcl,block,$(1),$(2),$$(basename $$@).log,\
	  CHECK_NETLISTS="$(CHECK_BLOCK_NETLISTS)" CHECK_TOP=sgc_top CHECK_SPEFS=". $(CHECK_FLAT_SPEF)" CHECK_TABLE=$$@.part,$(3))
	@mv $$@.part $$@
endef

$(foreach mode,$(CHECK_MODES),$(foreach period,$(call check_periods,$(mode)),$(foreach corner,$(CHECK_CLOCK_CORNERS),\
  $(foreach level,$(CHECK_LEVELS),$(eval $(call clock_level,$(level),$(mode),$(corner),$(period))))\
  $(eval $(call clock_block,$(mode),$(corner),$(period))))))

# tables of one period: func at that period, and shift
check_mode_period = $(if $(filter func,$(1)),$(2),-)
check_clock_levels = $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CLOCK_CORNERS),\
  $(call check_clock_table,$(level),$(mode),$(corner),$(call check_mode_period,$(mode),$(1))))))
check_clock_block = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CLOCK_CORNERS),\
  $(call check_clock_table,block,$(mode),$(corner),$(call check_mode_period,$(mode),$(1)))))
check_level_tables = $(filter $(CHECKS)/clock/$(1)_% $(CHECKS)/p$(2)/clock/$(1)_%,$(call check_clock_levels,$(2)))
check_clock_tables = --top $(call check_level_tables,sgc_top,$(1)) --partition sgc_lane $(call check_level_tables,sgc_lane,$(1)) \
  --partition sgc_codec $(call check_level_tables,sgc_codec,$(1))

# $(call clock_checks,PERIOD)
define clock_checks
# insertion, skew and clock slew of the block, flat with extracted parasitics
check-clocks-p$(1): $(call check_clock_block,$(1)) checks/clock_targets.py
	$(PYTHON) checks/clock_targets.py --report $(CHECKS)/p$(1)/clock/latency.rpt --corners $(CHECK_CLOCK_CORNERS) \
	  --flat $(call check_clock_block,$(1))

# each level's own tree, and beside it the block's, from the levels joined at the partitions' clock pins and read flat
check-clocks-levels-p$(1): $(call check_clock_levels,$(1)) $(call check_clock_block,$(1)) checks/clock_targets.py
	$(PYTHON) checks/clock_targets.py --report $(CHECKS)/p$(1)/clock/latency_levels.rpt --corners $(CHECK_CLOCK_CORNERS) \
	  $(call check_clock_tables,$(1)) --flat $(call check_clock_block,$(1))

# slew at every clock tree pin of each level, against the clock path limit of that level's constraints
check-clock-slew-p$(1): $(call check_clock_levels,$(1)) checks/clock_targets.py
	$(PYTHON) checks/clock_targets.py --slew --report $(CHECKS)/p$(1)/clock/slew.rpt --corners $(CHECK_CLOCK_CORNERS) \
	  $(call check_clock_tables,$(1))

.PHONY: check-clocks-p$(1) check-clocks-levels-p$(1) check-clock-slew-p$(1)
endef
$(foreach period,$(CHECK_PERIODS),$(eval $(call clock_checks,$(period))))

check-clocks: check-clocks-p$(CHECK_PERIOD)
check-clocks-levels: check-clocks-levels-p$(CHECK_PERIOD)
check-clock-slew: check-clock-slew-p$(CHECK_PERIOD)

# hold buffers and threshold mix of every level and of the block
check-cells: $(foreach level,$(CHECK_LEVELS),$(CHECK_DEF_$(level))) checks/cell_mix.py
	@mkdir -p $(CHECKS)
	$(PYTHON) checks/cell_mix.py --report $(CHECKS)/cells.rpt \
	  --lef $(CHECK_TECH_LEFS) $(call platform_lefs,$(CHECK_MACROS_block)) $(CHECK_VIEWS_sgc_lane).lef $(CHECK_VIEWS_sgc_codec).lef \
	  --level sgc_top $(CHECK_DEF_sgc_top) --level sgc_codec $(CHECK_DEF_sgc_codec) --level sgc_lane $(CHECK_DEF_sgc_lane)

# utilization of the partitions on their final layouts, with the placed figure beside it
CHECK_PLACED_sgc_lane ?= $(BUILD)/sgc_lane/layout/3_place.def
CHECK_PLACED_sgc_codec ?= $(BUILD)/sgc_codec/layout/3_place.def
CHECK_UTILIZATION_LEVELS := sgc_lane sgc_codec

check-utilization: $(foreach level,$(CHECK_UTILIZATION_LEVELS),$(CHECK_DEF_$(level)) $(CHECK_PLACED_$(level))) \
  scripts/check_utilization.py scripts/check_floorplan.py scripts/floorplan_targets.toml
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_utilization.py --targets scripts/floorplan_targets.toml --report $(CHECKS)/utilization.rpt \
	  --lef $(LAYOUT_CELL_LEFS) $(call platform_lefs,$(foreach level,$(CHECK_UTILIZATION_LEVELS),$(CHECK_MACROS_$(level)))) \
	  $(foreach level,$(CHECK_UTILIZATION_LEVELS),--level $(level) $(CHECK_DEF_$(level)) $(CHECK_PLACED_$(level)))

# spare cells of every level on its final layout, against the spare stage's layout and the reach of its settings
CHECK_INSERTED_sgc_lane ?= $(BUILD)/sgc_lane/layout/2_spares.def
CHECK_INSERTED_sgc_codec ?= $(BUILD)/sgc_codec/layout/2_spares.def
CHECK_INSERTED_sgc_top ?= $(BUILD)/sgc_top/layout/2_spares.def
# the spares that a metal-only ECO took, where a level has one: their outputs drive the patch, and the list marks them
CHECK_SPARES_USED_sgc_lane ?=
CHECK_SPARES_USED_sgc_codec ?=
CHECK_SPARES_USED_sgc_top ?=

define spare_level
$(CHECKS)/spares/$(1).tsv: $(CHECK_DEF_$(1)) $(CHECK_INSERTED_$(1)) $(CHECK_SPARES_USED_$(1)) flow/settings_$(1).tcl \
  scripts/spare_cells.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/spare_cells.py --level $(1) --final $(CHECK_DEF_$(1)) --inserted $(CHECK_INSERTED_$(1)) \
	  $(if $(CHECK_SPARES_USED_$(1)),--used $(CHECK_SPARES_USED_$(1))) --settings flow/settings_$(1).tcl --lef $$(call check_lefs,$(1)) --list $$@.part --report $(CHECKS)/spares/$(1).rpt
	@mv $$@.part $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call spare_level,$(level))))

check-spares: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/spares/$(level).tsv)

.PHONY: check-clocks check-clocks-levels check-clock-slew check-cells check-utilization check-spares

# flat timing across both levels with extracted parasitics, setup at the slow corner and hold at the fast one
check_flat_report = $(call check_dir,$(3))/flat/$(1)_$(2).rpt

# $(call flat_timing,MODE,CORNER,PERIOD)
define flat_timing
$(call check_flat_report,$(1),$(2),$(3)): $(CHECK_BLOCK_NETLISTS) $(CHECK_FLAT_SPEF) $(call check_sdc,block,$(1)) \
  checks/flat_timing.tcl checks/load_design.tcl
	@echo "flat timing $(1) $(2)$(if $(filter -,$(3)),, at $(3) ps)"
	$$(call check_session,checks/flat_timing.tcl,block,$(1),$(2),$$(basename $$@).log,\
	  CHECK_NETLISTS="$(CHECK_BLOCK_NETLISTS)" CHECK_TOP=sgc_top CHECK_SPEFS=". $(CHECK_FLAT_SPEF)" CHECK_REPORT=$$@.part,$(3))
	@mv $$@.part $$@
	@grep -h "^flat timing" $$@
endef
$(foreach mode,$(CHECK_MODES),$(foreach period,$(call check_periods,$(mode)),$(foreach corner,$(CHECK_CORNERS),\
  $(eval $(call flat_timing,$(mode),$(corner),$(period))))))

check_flat_reports = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(call check_flat_report,$(mode),$(corner),$(call check_mode_period,$(mode),$(1)))))

# the checks that read the core period, at one period
define timing_checks
check-flat-p$(1): $(call check_flat_reports,$(1))

checks-timing-p$(1): check-clocks-p$(1) check-clocks-levels-p$(1) check-clock-slew-p$(1) check-flat-p$(1)

.PHONY: check-flat-p$(1) checks-timing-p$(1)
endef
$(foreach period,$(CHECK_PERIODS),$(eval $(call timing_checks,$(period))))

check-flat: check-flat-p$(CHECK_PERIOD)

checks: check-reset-x check-reset-x-netlist check-scan check-clocks check-clocks-levels check-clock-slew check-cells check-flat \
  check-utilization check-spares

# every check, with those that read the core period at each grade's period as well
checks-grades: checks $(foreach period,$(filter-out $(CHECK_PERIOD),$(GRADE_PERIODS)),checks-timing-p$(period))

.PHONY: checks checks-grades check-flat

# surviving mutants that have no effect at the ports, each proved so and seen to differ where it may
check-mutant-proofs: rtl/sgc_pkg.sv rtl/sgc_codec_encoder.sv $(wildcard checks/mutant_proofs/*)
	checks/mutant_proofs/prove_encoder.sh $(CHECKS)/mutant_proofs

.PHONY: check-mutant-proofs
