# ran at commit 252f968 and is not part of the build

# $(call map_patch,SOURCE,CELLS,NETLIST,ARRIVALS)
# synthesis of a metal-only ECO patch onto the free spare cells that the file CELLS names, one cell a line, for
# speed where an SDC of the inputs' arrivals is given
define map_patch
ECO_MAP_SOURCE=$(1) ECO_MAP_CELLS=$(2) ECO_MAP_OUT=$(3) ECO_MAP_SDC=$(4) SYNTH_THREADS=$(THREADS) TMPDIR=/tmp \
  $(SYNTHESIS) --run-record $(3).json tools/eco_map.tcl > $(3).log 2>&1 || { tail -n 40 $(3).log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(3).log
endef

# $(call eco_prove,TOP,SOURCES,SYNTHESIS FOLDER,NETLIST,FOLDER,CLOCKS,BLACKBOXES)
# prove of tools.mk with the partitions as black boxes, for the top's edited netlist
define eco_prove
rm -rf $(5) && mkdir -p $(5)/inputs
$(SYNTHESIS) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
  --names $(call reference_names,$(1)) --remove-port scan_out --findings $(5)/reference.findings -o $(5)/inputs/reference.v \
  $(2) > $(5)/reference.log 2>&1 || { tail -n 20 $(5)/reference.log; exit 1; }
python3 flow/drop_ports.py $(4) $(1) scan_out > $(5)/inputs/netlist.v
cp -r $(3)/stages $(5)/inputs/
sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(call quoted,$(6))|" -e "s|@LIBRARIES@|$(call quoted,$(SLOW_LIBS))|" -e "s|@THREADS@|$(THREADS)|" \
  tools/equivalence.yaml > $(5)/job.yaml
cd $$(realpath $(5)) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; status=$$?; \
  grep "Verdict" equivalence.log; test $$status -eq 0
endef
