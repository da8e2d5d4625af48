# memory clock gates: the benches with a checker bound into every memory wrapper, which keeps an ungated copy of the
# macro and follows the macro's own clock pins. MEMORY_GATE_RTL takes another folder of the same sources.
MEMORY_GATE_RTL ?= rtl
MEMORY_GATE_OUT ?= $(CHECKS)/memory_gates
MEMORY_GATE_TIMEOUT := timeout 300

memory_gate_rtl = $(patsubst rtl/%,$(MEMORY_GATE_RTL)/%,$(filter rtl/%,$(CHECK_RTL_sgc_top)))
MEMORY_GATE_SOURCES = $(memory_gate_rtl) $(filter-out $(memory_gate_rtl),$(wildcard $(MEMORY_GATE_RTL)/*.sv)) \
  $(CHECK_RAMS) tb/memory_gate_check.sv tb/memory_gate_binds.sv

# wrappers under each bench: six memories in a lane, and the block's 29
memory_gate_instances_sgc_lane_tb := 6
memory_gate_instances_sgc_lane_directed_tb := 6
memory_gate_instances_sgc_top_tb := 29
memory_gate_instances_sgc_top_directed_tb := 29
memory_gate_instances_sgc_top_repairs_tb := 29

# $(call memory_gate_run,NAME,BENCH,PLUSARGS[,MORE_SOURCES])
define memory_gate_run
memory-gates-$(1): $(CHECK_CELL_MODELS) tb/$(2).sv tb/memory_gate_check.sv tb/memory_gate_binds.sv $(4)
	@mkdir -p $(MEMORY_GATE_OUT)
	@$(MEMORY_GATE_TIMEOUT) $$(call simulate,$(2),,$$(MEMORY_GATE_SOURCES) $(4) tb/$(2).sv,$(CHECK_CELL_MODELS),$(3)) \
	  > $(MEMORY_GATE_OUT)/$(1).log 2>&1 \
	  || { grep -h "memory gate check\|reset length check: .*needed," $(MEMORY_GATE_OUT)/$(1).log | head -n 20; \
	       tail -n 5 $(MEMORY_GATE_OUT)/$(1).log; \
	       echo "memory gates $(1) failed, see $(MEMORY_GATE_OUT)/$(1).log"; exit 1; }
	@grep -q "^BENCH PASS" $(MEMORY_GATE_OUT)/$(1).log || { echo "memory gates $(1): no pass line"; exit 1; }
	$(if $(4),@grep -q "^reset length check: " $(MEMORY_GATE_OUT)/$(1).log \
	  || { echo "memory gates $(1): no source reset was checked"; exit 1; })
	@checked=$$$$(grep -c "^memory gate check: .* cycles, " $(MEMORY_GATE_OUT)/$(1).log); \
	  test "$$$$checked" -eq $(memory_gate_instances_$(2)) \
	  || { echo "memory gates $(1): $$$$checked memories checked, $(memory_gate_instances_$(2)) expected"; exit 1; }
	@echo "memory gates $(1): pass, $(memory_gate_instances_$(2)) memories"

.PHONY: memory-gates-$(1)
endef

# every handshake source's internal reset must outlast three destination periods and the setup time, which no
# zero-delay simulation shows otherwise. the locked benches' reset_core at 0.75 ns keeps 17 cycles, shorter than the
# minimum at that period, so it runs without this checker.
RESET_LENGTH_SOURCES := tb/reset_length_check.sv tb/reset_length_binds.sv

# the sign-off runs of the lane and of the block, the extra runs among them
MEMORY_GATE_LANE_TESTS := workload latency rounds wbuf extremes reset ring holds exponents entries
MEMORY_GATE_LANE_DIRECTED_TESTS := pending seed test_mode counters seed_reset power_up reset_write
MEMORY_GATE_TOP_TESTS := workload backpressure errors residual hazards lockstep reset_core reset_ring reset_both ring boundary \
  credits
MEMORY_GATE_TOP_DIRECTED_TESTS := status test_mode resets ingress_gaps frames_out
MEMORY_GATE_TOP_REPAIRS_TESTS := seed_reset power_up track_closed track_reset copy_reset

$(foreach test,$(MEMORY_GATE_LANE_TESTS),\
  $(eval $(call memory_gate_run,lane_$(test),sgc_lane_tb,test=$(test),$(RESET_LENGTH_SOURCES))))
$(foreach test,$(MEMORY_GATE_LANE_DIRECTED_TESTS),\
  $(eval $(call memory_gate_run,lane_directed_$(test),sgc_lane_directed_tb,test=$(test),$(RESET_LENGTH_SOURCES))))
$(foreach test,$(MEMORY_GATE_TOP_TESTS),\
  $(eval $(call memory_gate_run,top_$(test),sgc_top_tb,test=$(test),$(RESET_LENGTH_SOURCES))))
$(eval $(call memory_gate_run,top_reset_core_slow_ring,sgc_top_tb,test=reset_core period_ns=0.75))
$(foreach test,$(MEMORY_GATE_TOP_DIRECTED_TESTS),\
  $(eval $(call memory_gate_run,top_directed_$(test),sgc_top_directed_tb,test=$(test),$(RESET_LENGTH_SOURCES))))

$(foreach test,$(MEMORY_GATE_TOP_REPAIRS_TESTS),\
  $(eval $(call memory_gate_run,top_repairs_$(test),sgc_top_repairs_tb,test=$(test),$(RESET_LENGTH_SOURCES))))
# the runs that sign-off takes with a start or a period of their own
$(eval $(call memory_gate_run,lane_directed_power_up_ring_held,sgc_lane_directed_tb,test=power_up_ring_held start=50,\
  $(RESET_LENGTH_SOURCES)))
$(eval $(call memory_gate_run,top_repairs_power_up_ring_held,sgc_top_repairs_tb,test=power_up_ring_held start=4,\
  $(RESET_LENGTH_SOURCES)))
$(eval $(call memory_gate_run,top_repairs_reset_write,sgc_top_repairs_tb,test=reset_write period_ns=0.909,\
  $(RESET_LENGTH_SOURCES)))

# the reset sweep and the test-mode resets again at the 1.1 GHz grade, with the core reset at its minimum of 19 cycles
MEMORY_GATE_1G1 := period_ns=0.909 core_reset_cycles=19
$(eval $(call memory_gate_run,top_directed_resets_1g1,sgc_top_directed_tb,test=resets $(MEMORY_GATE_1G1),\
  $(RESET_LENGTH_SOURCES)))
$(eval $(call memory_gate_run,top_directed_test_mode_1g1,sgc_top_directed_tb,test=test_mode $(MEMORY_GATE_1G1),\
  $(RESET_LENGTH_SOURCES)))
$(eval $(call memory_gate_run,lane_directed_test_mode_1g1,sgc_lane_directed_tb,test=test_mode $(MEMORY_GATE_1G1),\
  $(RESET_LENGTH_SOURCES)))

# every reset run of the 1.1 GHz grade
check-resets-1g1: memory-gates-top_directed_resets_1g1 memory-gates-top_directed_test_mode_1g1 \
  memory-gates-lane_directed_test_mode_1g1

.PHONY: check-resets-1g1

MEMORY_GATE_RUNS := $(addprefix lane_,$(MEMORY_GATE_LANE_TESTS)) $(addprefix lane_directed_,$(MEMORY_GATE_LANE_DIRECTED_TESTS)) \
  $(addprefix top_,$(MEMORY_GATE_TOP_TESTS)) top_reset_core_slow_ring $(addprefix top_directed_,$(MEMORY_GATE_TOP_DIRECTED_TESTS)) \
  top_directed_resets_1g1 top_directed_test_mode_1g1 lane_directed_test_mode_1g1 \
  $(addprefix top_repairs_,$(MEMORY_GATE_TOP_REPAIRS_TESTS)) lane_directed_power_up_ring_held \
  top_repairs_power_up_ring_held top_repairs_reset_write

# the same pins on the RTL in shift, where the benches above hold scan_en low
memory-gates-shift: $(CHECK_CELL_MODELS) tb/memory_shift_tb.sv tb/memory_shift_check.sv tb/memory_shift_binds.sv
	@mkdir -p $(MEMORY_GATE_OUT)
	@$(MEMORY_GATE_TIMEOUT) $(call simulate,memory_shift_tb,MEMORY_SHIFT_CLOCK=memory_shift_tb.clk,$(filter-out tb/memory_gate_%,\
	  $(MEMORY_GATE_SOURCES)) tb/memory_shift_check.sv tb/memory_shift_binds.sv tb/memory_shift_tb.sv,$(CHECK_CELL_MODELS)) \
	  > $(MEMORY_GATE_OUT)/shift.log 2>&1 \
	  || { grep -h "memory shift check" $(MEMORY_GATE_OUT)/shift.log | head -n 20; tail -n 5 $(MEMORY_GATE_OUT)/shift.log; \
	       echo "memory gates shift failed, see $(MEMORY_GATE_OUT)/shift.log"; exit 1; }
	@grep -q "^memory_shift: sgc_top pass" $(MEMORY_GATE_OUT)/shift.log || { echo "memory gates shift: no pass line"; exit 1; }
	@checked=$$(grep -c "^memory shift check: .* shifts, " $(MEMORY_GATE_OUT)/shift.log); \
	  test "$$checked" -eq $(memory_gate_instances_sgc_top_tb) \
	  || { echo "memory gates shift: $$checked memories checked, $(memory_gate_instances_sgc_top_tb) expected"; exit 1; }
	@echo "memory gates shift: pass, $(memory_gate_instances_sgc_top_tb) memories"

.PHONY: memory-gates-shift

check-memory-gates: $(addprefix memory-gates-,$(MEMORY_GATE_RUNS)) memory-gates-shift

.PHONY: check-memory-gates

checks: check-memory-gates

# every memory clock pin of the block's netlists rises at each shift clock of the scan flush, with scan_en high and
# the memory enables as the chains leave them
MEMORY_SHIFT_SOURCES := tb/memory_shift_check.sv tb/memory_shift_binds.sv

check-memory-gates-scan: $(CHECKS)/scan/sgc_top.chains $(CHECK_CELL_MODELS) tb/scan_shift_tb.sv $(MEMORY_SHIFT_SOURCES)
	$(call run_bench,memory_gates_scan,scan_shift_tb,,$(reset_x_netlists_sgc_top) $(MEMORY_SHIFT_SOURCES) tb/scan_shift_tb.sv,\
	  chains=$(CHECKS)/scan/sgc_top.chains,scan_shift: sgc_top pass)
	@checked=$$(grep -c "^memory shift check: .* shifts, " $(CHECKS)/memory_gates_scan.log); \
	  test "$$checked" -eq $(memory_gate_instances_sgc_top_tb) \
	  || { echo "memory gates in shift: $$checked memories checked, $(memory_gate_instances_sgc_top_tb) expected"; exit 1; }
	@echo "memory gates in shift: pass, $(memory_gate_instances_sgc_top_tb) memories"

.PHONY: check-memory-gates-scan

checks: check-memory-gates-scan
