# the block's locked testbench on its locked cases: every one on rtl/, and those with closes again on release 1.5's
# sources, where they must fail
CLOSE_CASES_DIR := $(BUILD)/close_cases
CLOSE_CASES_RUN_DIR := $(CLOSE_CASES_DIR)/runs
CLOSE_CASES_RTL = $(CHECK_RTL_sgc_top)
CLOSE_CASES_RELEASED_RTL = $(call rtl_1_5,$(CHECK_RTL_sgc_top))
CLOSE_CASES_TIMEOUT := timeout 300

# the block bench's runs, each on the locked case of its name
CLOSE_CASES_LOCKED_TESTS := workload backpressure errors residual hazards lockstep reset_core reset_ring reset_both ring \
  boundary credits

# cases with closes, each as CASE:RUN with the testbench run that drives it. errors holds closes since its opens
# with bit 3 set became closes.
CLOSE_CASES_CLOSE := errors:errors workload_close:hazards workload_close:backpressure workload_close:errors \
  workload_close:credits workload_close:ring reset_core_close:reset_core

# $(call close_case_run,CASE,RUN,SOURCES,WHICH,VERDICT)
# The testbench reads its vectors from tests/cases/RUN below its working folder and has no other way to take a case,
# so each run gets a folder of its own in which that name links to the case. A run that fails for want of its
# vectors is never taken for the failure that VERDICT FAIL asks for.
define close_case_run
folder=$(abspath $(CLOSE_CASES_RUN_DIR))/$(1).$(2).$(4); \
rm -rf $$folder && mkdir -p $$folder/tests/cases && ln -s $(abspath tests/cases)/$(1) $$folder/tests/cases/$(2) || exit 1; \
( cd $$folder && $(CLOSE_CASES_TIMEOUT) $(call simulate,sgc_top_tb,,$(abspath $(3) tb/sgc_top_tb.sv),$(abspath $(CHECK_CELL_MODELS)),test=$(2)) \
  > run.log 2>&1 ); status=$$?; \
verdict=$$(grep -h "^BENCH \(PASS\|FAIL\)" $$folder/run.log | tail -n 1 | cut -d ' ' -f 2); \
if grep -q "missing case file\|unknown test\|not a case file\|larger than the bench\|does not end where" $$folder/run.log; then \
  verdict=unusable; fi; \
if [ "$(5)" = PASS ] && { [ $$status -ne 0 ] || [ "$$verdict" != PASS ]; }; then \
  tail -n 20 $$folder/run.log; echo "close: $(1) under $(2) on $(4) did not pass, see $$folder/run.log"; exit 1; fi; \
if [ "$(5)" = FAIL ] && { [ $$status -eq 0 ] || [ "$$verdict" != FAIL ]; }; then \
  tail -n 20 $$folder/run.log; echo "close: $(1) under $(2) on $(4) did not fail as it must, see $$folder/run.log"; \
  exit 1; fi; \
echo "close: $(1) under $(2) on $(4): BENCH $$verdict ($$(grep -c '^ERROR' $$folder/run.log) errors)"
endef

# every locked case on rtl/ under its own run, then the cases with closes under the other runs that drive them
close-cases-rtl: $(CHECK_CELL_MODELS) $(CLOSE_CASES_RTL) tb/sgc_top_tb.sv
	@for test in $(CLOSE_CASES_LOCKED_TESTS); do $(call close_case_run,$$test,$$test,$(CLOSE_CASES_RTL),rtl,PASS); done
	@for pair in $(filter-out $(foreach test,$(CLOSE_CASES_LOCKED_TESTS),$(test):$(test)),$(CLOSE_CASES_CLOSE)); do \
	  $(call close_case_run,$${pair%%:*},$${pair##*:},$(CLOSE_CASES_RTL),rtl,PASS); done

# the cases with closes on release 1.5's sources, once they have passed on rtl/
close-cases-released: $(CHECK_CELL_MODELS) $(RTL_1_5_DIR)/.reversed close-cases-rtl
	@for pair in $(CLOSE_CASES_CLOSE); do \
	  $(call close_case_run,$${pair%%:*},$${pair##*:},$(CLOSE_CASES_RELEASED_RTL),release_1_5,FAIL); done

close-cases: close-cases-rtl close-cases-released

.PHONY: close-cases-rtl close-cases-released close-cases
