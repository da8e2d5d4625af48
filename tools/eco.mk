# $(call map_patch,SOURCE,CELLS,NETLIST)
# synthesis of a metal-only ECO patch onto the free spare cells that the file CELLS names, one cell a line
define map_patch
ECO_MAP_SOURCE=$(1) ECO_MAP_CELLS=$(2) ECO_MAP_OUT=$(3) SYNTH_THREADS=$(THREADS) TMPDIR=/tmp \
  $(SYNTHESIS) --run-record $(3).json tools/eco_map.tcl > $(3).log 2>&1 || { tail -n 40 $(3).log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(3).log
endef
