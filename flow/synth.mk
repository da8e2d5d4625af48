SHARED_RTL := rtl/sgc_pkg.sv rtl/sgc_sync.sv rtl/sgc_reset_sync.sv rtl/sgc_clock_gate.sv rtl/sgc_handshake.sv rtl/sgc_ring_node.sv rtl/sgc_ring_hold.sv
# a level's own package goes ahead of its units
units = $(filter %_pkg.sv,$(wildcard rtl/$(1)_*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/$(1)_*.sv)) rtl/$(1).sv
LANE_RTL := $(SHARED_RTL) rtl/sgc_acc_ram.sv rtl/sgc_res_ram.sv $(call units,sgc_lane)
CODEC_RTL := $(SHARED_RTL) rtl/sgc_skid_ram.sv $(call units,sgc_codec)
# the top reads the partitions' own files only for their ports
TOP_RTL := $(SHARED_RTL) rtl/sgc_tracker_ram.sv $(call units,sgc_top) rtl/sgc_codec.sv rtl/sgc_lane.sv

LANE_SYNTH := $(BUILD)/sgc_lane/synth
CODEC_SYNTH := $(BUILD)/sgc_codec/synth
TOP_SYNTH := $(BUILD)/sgc_top/synth

$(LANE_SYNTH)/netlist.v: $(LANE_RTL) constraints/sgc_lane_func.sdc $(CORE_PERIOD_FILE) tools/synth.tcl tools/tools.mk
	$(call synthesize,sgc_lane,$(LANE_SYNTH),constraints/sgc_lane_func.sdc,,$(LANE_RTL))

$(CODEC_SYNTH)/netlist.v: $(CODEC_RTL) constraints/sgc_codec_func.sdc $(CORE_PERIOD_FILE) tools/synth.tcl tools/tools.mk
	$(call synthesize,sgc_codec,$(CODEC_SYNTH),constraints/sgc_codec_func.sdc,,$(CODEC_RTL))

$(TOP_SYNTH)/netlist.v: $(TOP_RTL) constraints/sgc_top_func.sdc $(CORE_PERIOD_FILE) tools/synth.tcl tools/tools.mk
	$(call synthesize,sgc_top,$(TOP_SYNTH),constraints/sgc_top_func.sdc,sgc_codec sgc_lane,$(TOP_RTL))

# cells by unit; the top's units lie one level down, in its hub
$(LANE_SYNTH)/units.txt: $(LANE_SYNTH)/netlist.v flow/cell_counts.py
	@python3 flow/cell_counts.py --max-slvt 32 $< $(SLOW_LIBS) > $@ && tail -n 2 $@

$(CODEC_SYNTH)/units.txt: $(CODEC_SYNTH)/netlist.v flow/cell_counts.py
	@python3 flow/cell_counts.py --max-slvt 32 $< $(SLOW_LIBS) > $@ && tail -n 2 $@

$(TOP_SYNTH)/units.txt: $(TOP_SYNTH)/netlist.v flow/cell_counts.py
	@python3 flow/cell_counts.py --max-slvt 32 --depth 2 --blocks sgc_codec sgc_lane -- $< $(SLOW_LIBS) > $@ && tail -n 2 $@

synth-lane: $(LANE_SYNTH)/units.txt
synth-codec: $(CODEC_SYNTH)/units.txt
synth-top: $(TOP_SYNTH)/units.txt
synth: synth-lane synth-codec synth-top

# the lane's netlist against its RTL; a later stage of the layout may hand its own netlist in
LANE_PROVED ?= $(LANE_SYNTH)/netlist.v
equivalence-lane: $(LANE_SYNTH)/netlist.v $(LANE_PROVED) flow/drop_ports.py tools/equivalence.yaml
	$(call prove,sgc_lane,$(LANE_RTL),$(LANE_SYNTH),$(LANE_PROVED),$(BUILD)/sgc_lane/equivalence,clk ring_clk)

CODEC_PROVED ?= $(CODEC_SYNTH)/netlist.v
equivalence-codec: $(CODEC_SYNTH)/netlist.v $(CODEC_PROVED) flow/drop_ports.py tools/equivalence.yaml
	$(call prove,sgc_codec,$(CODEC_RTL),$(CODEC_SYNTH),$(CODEC_PROVED),$(BUILD)/sgc_codec/equivalence,clk ring_clk)

# the same proof on the stitched netlist after global placement, the last netlist of the flow that CI runs
LANE_PLACED := $(BUILD)/sgc_lane/layout/2_global_place
$(LANE_PLACED).v: $(LANE_PLACED).def flow/write_netlist.tcl
	env $(sgc_lane_LAYOUT_ENV) DEF_FILE=$< NETLIST_OUT=$@ $(ROUTER_RUN) flow/write_netlist.tcl > $(LANE_PLACED).netlist.log 2>&1 \
	  || { tail -n 20 $(LANE_PLACED).netlist.log; exit 1; }

equivalence-lane-placed: $(LANE_PLACED).v
	$(MAKE) equivalence-lane LANE_PROVED=$<

.PHONY: synth synth-lane synth-codec synth-top equivalence-lane equivalence-codec equivalence-lane-placed
