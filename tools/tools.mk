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

# Sign-off reads the RTL with slang, which names the bits of an unpacked array by counting over the whole array from its
# last element. A level with registers in such arrays is read and proved under those names, so that the rtl check pairs
# them with the right RTL bits. The other levels keep names by element, which leaves their netlists unchanged.
SLANG_NAMED := sgc_codec
array_names = $(if $(filter $(1),$(SLANG_NAMED)),bits,words)
reference_names = $(if $(filter $(1),$(SLANG_NAMED)),slang,verilog)

# $(call synthesize,TOP,FOLDER,SDC,BLACKBOXES,SOURCES)
define synthesize
mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" SYNTH_SOURCES="$(5)" SYNTH_THREADS=$(THREADS) \
  SYNTH_ARRAYS=$(call array_names,$(1)) \
  TMPDIR=/tmp $(SYNTHESIS) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 40 $(2)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# the router takes OpenROAD's command line and scripts
ROUTER_RUN := $(ROUTER) -no_init -no_splash -exit -threads $(THREADS)

# $(call prove,TOP,SOURCES,SYNTHESIS FOLDER,NETLIST,FOLDER,CLOCKS)
# The scan outputs are dropped on both sides, because the layout stitches the chains to them.
# The checker refuses paths through links and inputs beside its job, so it runs in the real folder with copies one level down.
define prove
rm -rf $(5) && mkdir -p $(5)/inputs
$(SYNTHESIS) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --names $(call reference_names,$(1)) --remove-port scan_out \
  --findings $(5)/reference.findings -o $(5)/inputs/reference.v $(2) > $(5)/reference.log 2>&1 \
  || { tail -n 20 $(5)/reference.log; exit 1; }
python3 flow/drop_ports.py $(4) $(1) scan_out > $(5)/inputs/netlist.v
cp -r $(3)/stages $(5)/inputs/
sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(call quoted,$(6))|" -e "s|@LIBRARIES@|$(call quoted,$(SLOW_LIBS))|" -e "s|@THREADS@|$(THREADS)|" \
  tools/equivalence.yaml > $(5)/job.yaml
cd $$(realpath $(5)) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; status=$$?; \
  grep "Verdict" equivalence.log; test $$status -eq 0
endef

# $(call simulate,TOP,DEFINES,SOURCES,CELL MODELS,PLUSARGS)
# four-state simulation, compiled and run at once, which exits non-zero on $error, $fatal or a failed assertion.
# cell models are library files, never tops, and run without their timing.
simulate = $(SIMULATOR) sim --threads $(THREADS) --seed 1 --top $(1) $(addprefix +define+,$(2)) $(3) \
  -nospecify $(addprefix -v ,$(4)) $(addprefix +,$(5))

# $(call random_start,SEED,MODULE): simulator options under which every instance of MODULE starts from a random
# two-state value drawn from SEED, among the sources of a simulate call. MODULE's own assertions are dropped, because
# they wait for a reset pin that is low from the start, and a power-up run starts with the pins high.
random_start = --two-state=random:$(1) --two-state-module $(2) --two-state-no-assert

# the checker's own names for the equivalence targets
eqcheck-lane: equivalence-lane
eqcheck-lane-placed: equivalence-lane-placed
eqcheck-codec: equivalence-codec

.PHONY: eqcheck-lane eqcheck-lane-placed eqcheck-codec
