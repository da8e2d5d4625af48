HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_PARTITIONS := sgc_lane sgc_codec
HANDOFF_LEVELS := sgc_top $(HANDOFF_PARTITIONS)
HANDOFF_MODES := func shift

# the func constraints read the core period, so the hand-off holds what comes of them once for each grade, named by
# it (sgc_lane_func_1g1_slow.sdc) and with the period written in; shift doesn't read it
HANDOFF_SETS := $(foreach grade,$(GRADES),func_$(grade)) shift
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_grade = $(word 2,$(subst _, ,$(1)))
handoff_period = $(if $(call handoff_grade,$(1)),$(GRADE_PERIOD_$(call handoff_grade,$(1))))
handoff_period_env = $(if $(call handoff_grade,$(1)),CORE_PERIOD=$(call handoff_period,$(1)),-u CORE_PERIOD)
HANDOFF_CORNERS := slow typical fast
HANDOFF_BUILD ?= release 1.7
HANDOFF_SOURCE_sgc_top ?= built from rtl/
HANDOFF_SOURCE_sgc_lane ?= built from rtl/
HANDOFF_SOURCE_sgc_codec ?= built from rtl/
HANDOFF_TIMEOUT := timeout 1800
STA ?= sta

# the commit that the views are built from, marked when the working tree differs from it
HANDOFF_COMMIT := $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain),-dirty)

# the layout of each level and the partitions' views that the top reads
HANDOFF_LAYOUT_sgc_top ?= $(TOP_LAYOUT)
HANDOFF_LAYOUT_sgc_lane ?= $(TOP_PART_sgc_lane)/layout
HANDOFF_LAYOUT_sgc_codec ?= $(TOP_PART_sgc_codec)/layout
HANDOFF_VIEWS_sgc_lane ?= $(TOP_PART_sgc_lane)/views
HANDOFF_VIEWS_sgc_codec ?= $(TOP_PART_sgc_codec)/views
handoff_part_views = $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_VIEWS_$(level))/$(level)$(1))

handoff_kit = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
HANDOFF_MACROS_sgc_lane := fakeram7_64x256 fakeram_256x64
HANDOFF_MACROS_sgc_codec := fakeregfile_64x64
HANDOFF_MACROS_sgc_top := fakeregfile_128x64
handoff_lefs = $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) \
  $(call platform_lefs,$(HANDOFF_MACROS_$(1))) $(if $(filter sgc_top,$(1)),$(call handoff_part_views,.lef))
handoff_libs = $(call BACKEND_CELL_LIBS,$(call handoff_kit,$(2))) $(call platform_libs,$(HANDOFF_MACROS_$(1))) \
  $(if $(filter sgc_top,$(1)),$(call handoff_part_views,_$(2).lib))
handoff_views = $(if $(filter sgc_top,$(1)),$(call handoff_part_views,_$(2).lib) $(call handoff_part_views,.lef))
handoff_final = $(HANDOFF_LAYOUT_$(1))/6_final$(2)

HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_STA = $(STA) -no_splash -exit -threads $(THREADS)

# $(call handoff_session,COMMAND,SCRIPT,LOG,SETTINGS)
define handoff_session
@mkdir -p $(dir $(3))
@env $(4) $(HANDOFF_TIMEOUT) $(1) $(2) > $(3) 2>&1 || { tail -n 20 $(3); echo "failed, see $(3)"; exit 1; }
endef

# $(call handoff_stamp,FILES): the commit that each file was built from, for the manifest
define handoff_stamp
@for file in $(patsubst $(HANDOFF)/%,%,$(1)); do \
  mkdir -p $(HANDOFF_WORK)/stamps/$$(dirname $$file) && echo $(HANDOFF_COMMIT) > $(HANDOFF_WORK)/stamps/$$file; done
endef

# sign-off's report of each level on the same layouts, whose worst slack at each mode and corner every read of the
# hand-off files must give to within the tolerance, in ps: the run of the grade in func, and the 1.0 GHz run in shift
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_SIGNOFF_TOLERANCE := 0.05
HANDOFF_SIGNOFF_NAME_sgc_top ?= sgc_top
HANDOFF_SIGNOFF_NAME_sgc_lane ?= sgc_lane
HANDOFF_SIGNOFF_NAME_sgc_codec ?= sgc_codec
handoff_signoff = $(HANDOFF_SIGNOFF)/$(HANDOFF_SIGNOFF_NAME_$(1))$(GRADE_SUFFIX_$(or $(call handoff_grade,$(2)),$(firstword $(GRADES))))/report.json

# port budgets of each level, mode and corner as plain numbers: the mean clock arrival is measured on the final layout
# as sign-off measures it, the constraints are written out with it, and a chip's timer then reads them on the netlist
# and parasitics, where every port must keep the slack that it had in the measuring session. the reads run without the
# core period in the environment, since the written constraints must carry it.
# $(call handoff_sdc,LEVEL,SET,CORNER)
define handoff_sdc
$(HANDOFF_WORK)/$(1)_$(2)_$(3).arrivals $(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.slacks &: \
  $(call handoff_final,$(1),.def) $(HANDOFF)/$(1)/$(1).spef $(call handoff_views,$(1),$(3)) \
  constraints/$(1)_$(call handoff_mode,$(2)).sdc handoff/budgets.tcl handoff/session.tcl
	@echo "hand-off budgets $(1) $(2) $(3)"
	$$(call handoff_session,$(HANDOFF_OPENROAD),handoff/budgets.tcl,$(HANDOFF_WORK)/$(1)_$(2)_$(3).budgets.log,\
	  $(call handoff_period_env,$(2)) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	  HANDOFF_DEF=$(call handoff_final,$(1),.def) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	  HANDOFF_SDC=constraints/$(1)_$(call handoff_mode,$(2)).sdc \
	  HANDOFF_ARRIVALS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).arrivals HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.slacks)

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)_$(2)_$(3).arrivals constraints/$(1)_$(call handoff_mode,$(2)).sdc \
  handoff/write_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) handoff/write_sdc.py --sdc constraints/$(1)_$(call handoff_mode,$(2)).sdc --arrivals $$< --corner $(3) \
	  $(if $(call handoff_period,$(2)),--period $(call handoff_period,$(2))) --commit $(HANDOFF_COMMIT) --out $$@
	$$(call handoff_stamp,$$@)

$(HANDOFF_WORK)/read/$(1)_$(2)_$(3).rpt: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
  $(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.slacks $(call handoff_views,$(1),$(3)) $(call handoff_signoff,$(1),$(2)) \
  handoff/read_sdc.tcl handoff/session.tcl
	@echo "hand-off read $(1) $(2) $(3)"
	$$(call handoff_session,$(HANDOFF_STA),handoff/read_sdc.tcl,$(HANDOFF_WORK)/read/$(1)_$(2)_$(3).log,\
	  -u CORE_PERIOD HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" HANDOFF_NETLISTS=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
	  HANDOFF_SIGNOFF=$(call handoff_signoff,$(1),$(2)) HANDOFF_SIGNOFF_KEY=$(call handoff_mode,$(2))_$(call handoff_kit,$(3)) \
	  HANDOFF_SIGNOFF_TOLERANCE=$(HANDOFF_SIGNOFF_TOLERANCE) \
	  HANDOFF_EXPECTED=$(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.slacks HANDOFF_SLACKS=$(HANDOFF_WORK)/read/$(1)_$(2)_$(3).slacks \
	  HANDOFF_PORTS_SDC=$(HANDOFF_WORK)/read/$(1)_$(2)_$(3).ports.sdc HANDOFF_REPORT=$$@.part)
	@mv $$@.part $$@
	@grep -h "^worst\|^ports" $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(set),$(corner))))))

# final netlist of every level
define handoff_copy
$(HANDOFF)/$(1)/$(1).v: $(call handoff_final,$(1),.v)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_stamp,$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(level))))

# parasitics of every level as the back end extracts them for its views and the checks, as sign-off extracts them
define handoff_parasitics
$(HANDOFF)/$(1)/$(1).spef: $(call handoff_final,$(1),_rcx.spef)
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_stamp,$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_parasitics,$(level))))

# spare cells of every level, listed from its final layout by the checks' script
define handoff_spares
$(HANDOFF)/$(1)/$(1)_spares.tsv: $(CHECKS)/spares/$(1).tsv
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_stamp,$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spares,$(level))))

$(HANDOFF)/sgc_top/sgc_top.gds: $(call handoff_final,sgc_top,.gds)
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_stamp,$@)

# partition abstracts as the back end wrote them
define handoff_partition
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_VIEWS_$(1))/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_stamp,$$@)
endef
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition,$(level))))

# the resets are asynchronous in func, where internal bounds alone time them, and the timing view gives them only the
# setup of the synchronizers' first stage
HANDOFF_ASYNC_func := rst_n ring_rst_n
HANDOFF_ASYNC_shift :=

# the block's own views carry margins as the partitions' do (flow/backend.mk). the read of each view allows a port to
# come out at most the rounding figure better than the layout.
VIEW_MARGINS_sgc_top := 2.0 6.7 1.0 0
HANDOFF_ROUNDING := 0.1
HANDOFF_SUPPLY_LAYERS_sgc_top := M8 M9
HANDOFF_SUPPLY_LAYERS_sgc_codec := M6
HANDOFF_SUPPLY_LAYERS_sgc_lane := M6

# timing views of the block from its final database and the hand-off parasitics, one mode and corner a session, each
# from the hand-off constraints of its mode and corner without their port drivers, which the model would otherwise
# count into every arc. the partitions' views are the back end's, which the top's layout and sign-off read. every view
# is marked as an estimate, since the memories inside have typical timing views only.
HANDOFF_ESTIMATE := estimate: the memories inside have typical timing views only, derated by 10 percent

# the abstract comes from the session of the first func view at the slow corner
HANDOFF_LEF_VIEW := sgc_top_$(firstword $(HANDOFF_SETS))_slow

# $(call handoff_view,LEVEL,SET,CORNER,VIEW)
define handoff_view
$(HANDOFF_WORK)/$(1)_$(2)_$(3).lib $(if $(filter $(HANDOFF_LEF_VIEW),$(1)_$(2)_$(3)),$(HANDOFF)/sgc_top/sgc_top.lef) &: \
  $(call handoff_final,$(1),.odb) $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
  $(call handoff_views,$(1),$(3)) handoff/block_views.tcl handoff/session.tcl
	@echo "hand-off views $(1) $(2) $(3)"
	$$(call handoff_session,$(ROUTER_RUN),handoff/block_views.tcl,$(HANDOFF_WORK)/$(1)_views_$(2)_$(3).log,\
	  -u CORE_PERIOD HANDOFF_LEVEL=$(1) HANDOFF_LIBRARY=$(basename $(notdir $(4))) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	  HANDOFF_ODB=$(call handoff_final,$(1),.odb) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$(1)_views_$(2)_$(3).sdc \
	  HANDOFF_LIB=$(HANDOFF_WORK)/$(1)_$(2)_$(3).lib \
	  HANDOFF_LEF=$(if $(filter $(HANDOFF_LEF_VIEW),$(1)_$(2)_$(3)),$(HANDOFF)/sgc_top/sgc_top.lef))
	$(if $(filter $(HANDOFF_LEF_VIEW),$(1)_$(2)_$(3)),$$(call handoff_stamp,$(HANDOFF)/sgc_top/sgc_top.lef))

$(4): $(HANDOFF_WORK)/$(1)_$(2)_$(3).lib flow/view_margin.py handoff/mark_estimate.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/view_margin.py $(call view_margins,$(VIEW_MARGINS_$(1))) $$< \
	  $(HANDOFF_WORK)/$(1)_$(2)_$(3).margin.lib
	$(PYTHON) handoff/mark_estimate.py --note "$(HANDOFF_ESTIMATE)" $(HANDOFF_WORK)/$(1)_$(2)_$(3).margin.lib $$@
	$$(call handoff_stamp,$$@)
endef

define handoff_partition_view
$(HANDOFF)/$(1)/$(1)_$(2).lib: $(HANDOFF_VIEWS_$(1))/$(1)_$(2).lib handoff/mark_estimate.py
	@mkdir -p $$(@D)
	$(PYTHON) handoff/mark_estimate.py --note "$(HANDOFF_ESTIMATE)" $$< $$@
	$$(call handoff_stamp,$$@)
endef

# $(call handoff_block_read,LEVEL,SET,CORNER,VIEW)
define handoff_block_read
# the level read as a chip reads it: its abstract and timing view under one instance, timed against the budgets
$(HANDOFF_WORK)/read/$(1)_block_$(2)_$(3).rpt: $(HANDOFF)/$(1)/$(1).lef $(4) $(HANDOFF_WORK)/chip_$(1).v \
  $(HANDOFF_WORK)/read/$(1)_$(2)_$(3).rpt $(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.slacks $(call handoff_final,$(1),.def) \
  handoff/read_block.tcl handoff/session.tcl
	@echo "hand-off read $(1) abstract and timing view $(2) $(3)"
	$$(call handoff_session,$(HANDOFF_OPENROAD),handoff/read_block.tcl,$(HANDOFF_WORK)/read/$(1)_block_$(2)_$(3).log,\
	  -u CORE_PERIOD HANDOFF_LEVEL=$(1) HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS_$(1))" \
	  HANDOFF_LEFS="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_CELL_LEFS) $(HANDOFF)/$(1)/$(1).lef" \
	  HANDOFF_LIBS="$(call BACKEND_CELL_LIBS,$(call handoff_kit,$(3))) $(4)" \
	  HANDOFF_NETLISTS=$(HANDOFF_WORK)/chip_$(1).v HANDOFF_DEF=$(call handoff_final,$(1),.def) \
	  HANDOFF_PORTS_SDC=$(HANDOFF_WORK)/read/$(1)_$(2)_$(3).ports.sdc \
	  HANDOFF_EXPECTED=$(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.slacks HANDOFF_UNCOMPARED="$(HANDOFF_ASYNC_$(call handoff_mode,$(2)))" \
	  HANDOFF_ROUNDING=$(HANDOFF_ROUNDING) \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/read/$(1)_block_$(2)_$(3).slacks HANDOFF_REPORT=$$@.part)
	@mv $$@.part $$@
	@grep -h "^ports\|^abstract" $$@
endef
HANDOFF_FUNC_SETS := $(filter func_%,$(HANDOFF_SETS))
$(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view,sgc_top,$(set),$(corner),$(HANDOFF)/sgc_top/sgc_top_$(set)_$(corner).lib))\
  $(eval $(call handoff_block_read,sgc_top,$(set),$(corner),$(HANDOFF)/sgc_top/sgc_top_$(set)_$(corner).lib))))
$(foreach level,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_partition_view,$(level),$(corner)))\
  $(foreach set,$(HANDOFF_FUNC_SETS),\
    $(eval $(call handoff_block_read,$(level),$(set),$(corner),$(HANDOFF)/$(level)/$(level)_$(corner).lib)))))

define handoff_chip
$(HANDOFF_WORK)/chip_$(1).v: $(HANDOFF)/$(1)/$(1).v handoff/one_instance.py
	@mkdir -p $$(@D)
	$(PYTHON) handoff/one_instance.py --netlist $$< --module $(1) --out $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_chip,$(level))))

# clock latency per partition instance and per memory clock pin, from the flat clock tables of the checks and the
# partitions' clock pins in the top's own table, judged against the specification's limits by the checks' own script.
# the period moves no clock arrival, so the tables of the checks' own period serve both grades.
HANDOFF_CLOCK_CORNERS := slow fast
HANDOFF_CLOCK_FLAT := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CLOCK_CORNERS),\
  $(call check_clock_table,block,$(mode),$(corner),$(call check_mode_period,$(mode),$(CHECK_PERIOD)))))
HANDOFF_CLOCK_TOP := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CLOCK_CORNERS),\
  $(call check_clock_table,sgc_top,$(mode),$(corner),$(call check_mode_period,$(mode),$(CHECK_PERIOD)))))
HANDOFF_MEMORY_PINS := 34

$(HANDOFF)/reports/clock_latency.rpt $(HANDOFF)/reports/clock_latency.tsv &: $(HANDOFF_CLOCK_FLAT) $(HANDOFF_CLOCK_TOP) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).v) handoff/clock_latency.py checks/clock_targets.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/clock_targets.rpt
	$(PYTHON) checks/clock_targets.py --report $(HANDOFF_WORK)/clock_targets.rpt --flat $(HANDOFF_CLOCK_FLAT) \
	  > $(HANDOFF_WORK)/clock_targets.log 2>&1; echo $$? > $(HANDOFF_WORK)/clock_targets.status
	$(PYTHON) handoff/clock_latency.py --flat $(HANDOFF_CLOCK_FLAT) --top $(HANDOFF_CLOCK_TOP) \
	  --netlist $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF)/$(level)/$(level).v) \
	  --targets $(HANDOFF_WORK)/clock_targets.rpt --targets-status $(HANDOFF_WORK)/clock_targets.status \
	  --memory-pins $(HANDOFF_MEMORY_PINS) --commit $(HANDOFF_COMMIT) \
	  --out $(HANDOFF)/reports/clock_latency.rpt --table $(HANDOFF)/reports/clock_latency.tsv
	$(call handoff_stamp,$(HANDOFF)/reports/clock_latency.rpt $(HANDOFF)/reports/clock_latency.tsv)

# flat timing of the block across both levels, as the checks report it at each grade's period
define handoff_flat
$(HANDOFF)/reports/flat_$(1)_$(2).rpt: $(call check_flat_report,$(call handoff_mode,$(1)),$(2),$(or $(call handoff_period,$(1)),-))
	@mkdir -p $$(@D)
	cp $$< $$@
	$$(call handoff_stamp,$$@)
endef
$(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CLOCK_CORNERS),$(eval $(call handoff_flat,$(set),$(corner)))))
HANDOFF_FLAT := $(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CLOCK_CORNERS),$(HANDOFF)/reports/flat_$(set)_$(corner).rpt))

HANDOFF_VIEWS := $(HANDOFF)/sgc_top/sgc_top.gds $(HANDOFF)/sgc_top/sgc_top.lef \
  $(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sgc_top/sgc_top_$(set)_$(corner).lib)) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).spef \
    $(HANDOFF)/$(level)/$(level)_spares.tsv \
    $(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(set)_$(corner).sdc))) \
  $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(level)/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))
HANDOFF_READS := $(foreach level,$(HANDOFF_LEVELS),$(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/read/$(level)_$(set)_$(corner).rpt))) \
  $(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/read/sgc_top_block_$(set)_$(corner).rpt)) \
  $(foreach level,$(HANDOFF_PARTITIONS),$(foreach set,$(HANDOFF_FUNC_SETS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_WORK)/read/$(level)_block_$(set)_$(corner).rpt)))
HANDOFF_DOCS := $(HANDOFF)/budgets.rst $(HANDOFF)/integration.rst

$(HANDOFF)/reports/read_views.rpt: $(HANDOFF_READS)
	@mkdir -p $(@D)
	cat $^ > $@
	$(call handoff_stamp,$@)

$(HANDOFF_DOCS): $(HANDOFF)/%.rst: doc/%.rst
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_stamp,$@)

$(HANDOFF)/manifest.tsv: $(HANDOFF_VIEWS) $(HANDOFF)/reports/clock_latency.rpt $(HANDOFF_FLAT) \
  $(HANDOFF)/reports/read_views.rpt $(HANDOFF_DOCS) handoff/manifest.py
	$(PYTHON) handoff/manifest.py --root $(HANDOFF) --stamps $(HANDOFF_WORK)/stamps --build "$(HANDOFF_BUILD)" \
	  $(foreach level,$(HANDOFF_LEVELS),--source "$(level)=$(HANDOFF_SOURCE_$(level))") --out $@

handoff: $(HANDOFF)/manifest.tsv

.PHONY: handoff
