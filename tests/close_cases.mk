# the close command of eco/slot_close: the block's locked testbench on a patched copy of the sources, with the locked
# cases and the cases that the model writes for the close, and the new cases again on the released sources, where
# they must fail
CLOSE_CASES_PATCH := eco/slot_close/rtl.patch
CLOSE_CASES_DIR := $(BUILD)/close_cases
CLOSE_CASES_RTL_DIR := $(CLOSE_CASES_DIR)/rtl
CLOSE_CASES_RUN_DIR := $(CLOSE_CASES_DIR)/runs
CLOSE_CASES_TOP_RTL := $(patsubst rtl/%,$(CLOSE_CASES_RTL_DIR)/%,$(CHECK_RTL_sgc_top))
CLOSE_CASES_TIMEOUT := timeout 300

# locked cases that pass on the patched sources, and the one whose values the close changes (signoff/pending)
CLOSE_CASES_LOCKED_TESTS := workload backpressure residual hazards lockstep reset_core reset_ring reset_both ring boundary credits
CLOSE_CASES_RENEWED_TESTS := errors

# new cases, each as CASE:RUN with the testbench run that drives it
CLOSE_CASES_NEW := errors_close:errors workload_close:hazards workload_close:backpressure workload_close:errors \
  workload_close:credits workload_close:ring reset_core_close:reset_core

$(CLOSE_CASES_RTL_DIR)/.patched: $(wildcard rtl/*.sv) $(CLOSE_CASES_PATCH)
	rm -rf $(CLOSE_CASES_RTL_DIR) && mkdir -p $(CLOSE_CASES_RTL_DIR)
	cp rtl/*.sv $(CLOSE_CASES_RTL_DIR)/
	patch -p1 -d $(CLOSE_CASES_DIR) --no-backup-if-mismatch --quiet < $(CLOSE_CASES_PATCH)
	touch $@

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
  tail -n 20 $$folder/run.log; echo "close: $(1) under $(2) on the $(4) sources did not pass, see $$folder/run.log"; exit 1; fi; \
if [ "$(5)" = FAIL ] && { [ $$status -eq 0 ] || [ "$$verdict" != FAIL ]; }; then \
  tail -n 20 $$folder/run.log; echo "close: $(1) under $(2) on the $(4) sources did not fail as it must, see $$folder/run.log"; \
  exit 1; fi; \
echo "close: $(1) under $(2) on the $(4) sources: BENCH $$verdict ($$(grep -c '^ERROR' $$folder/run.log) errors)"
endef

close-cases-rtl: $(CLOSE_CASES_RTL_DIR)/.patched

# every locked case on the patched sources: all pass but the renewed one, which must still fail while its row stands
close-cases-locked: $(CHECK_CELL_MODELS) $(CLOSE_CASES_RTL_DIR)/.patched
	@for test in $(CLOSE_CASES_LOCKED_TESTS); do $(call close_case_run,$$test,$$test,$(CLOSE_CASES_TOP_RTL),patched,PASS); done
	@for test in $(CLOSE_CASES_RENEWED_TESTS); do $(call close_case_run,$$test,$$test,$(CLOSE_CASES_TOP_RTL),patched,FAIL); done

close-cases-patched: $(CHECK_CELL_MODELS) $(CLOSE_CASES_RTL_DIR)/.patched
	@for pair in $(CLOSE_CASES_NEW); do $(call close_case_run,$${pair%%:*},$${pair##*:},$(CLOSE_CASES_TOP_RTL),patched,PASS); done

# the new cases on the released sources, once they have passed on the patched ones
close-cases-released: $(CHECK_CELL_MODELS) close-cases-patched
	@for pair in $(CLOSE_CASES_NEW); do $(call close_case_run,$${pair%%:*},$${pair##*:},$(CHECK_RTL_sgc_top),released,FAIL); done

close-cases: close-cases-locked close-cases-patched close-cases-released

.PHONY: close-cases-rtl close-cases-locked close-cases-patched close-cases-released close-cases
