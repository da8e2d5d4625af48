SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# every tool runs on four threads
THREADS := 4

comma := ,
space := $(subst ,, )
platform := $(FLOW_HOME)/platforms/asap7
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(platform)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(platform)/lib/NLDM/$(macro).lib)
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# $(call synthesize,TOP,FOLDER,SDC,BLACKBOXES,SOURCES)
define synthesize
mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" SYNTH_SOURCES="$(5)" SYNTH_THREADS=$(THREADS) \
  TMPDIR=/tmp $(SYNTHESIS) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 40 $(2)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# the router takes OpenROAD's command line and scripts
ROUTER_RUN := $(ROUTER) -no_init -no_splash -exit -threads $(THREADS)

# $(call prove,TOP,SYNTHESIS FOLDER,NETLIST,FOLDER,CLOCKS)
# The checker refuses paths through links and inputs beside its job, so it runs in the real folder with copies one level down.
define prove
rm -rf $(4) && mkdir -p $(4)/inputs
cp -r $(2)/reference.v $(2)/reference.v.boxes $(2)/stages $(4)/inputs/
cp $(3) $(4)/inputs/netlist.v
sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(call quoted,$(5))|" -e "s|@LIBRARIES@|$(call quoted,$(SLOW_LIBS))|" -e "s|@THREADS@|$(THREADS)|" \
  tools/equivalence.yaml > $(4)/job.yaml
cd $$(realpath $(4)) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; status=$$?; \
  tail -n 20 equivalence.log; test $$status -eq 0
endef
