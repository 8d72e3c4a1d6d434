# Read queue bench of the 125 MHz grade

GRADE_BENCH_TOP := fofb_engine_125_queue_tb
GRADE_BENCH_FILES := model/fofb_model_pkg.sv tb/fofb_engine_125_queue_tb.sv
GRADE_BENCH_PLUSARGS := +seed=1
GRADE_BENCH_DIR = $(BUILD)/bench_queue
GRADE_BENCH_TESTS = $(GRADE_BENCH_DIR)/tests

# Errors that the bench must give on each patched copy of the RTL
GRADE_BENCH_FULL_REMOVED := ERROR .*(bpm_ready low in 0 cycles of the input, expected [1-9]|words lost [0-9]|repeated [0-9])
GRADE_BENCH_SURVIVOR_4 := ERROR core reset with clk stopped [0-9] edges after an abandoning tick: ABANDONED reads [1-9]

.PHONY: bench-queue-125 test-bench-queue-125 test-survivor-4-125

ifeq ($(VARIANT),125)

# Run the bench once, four-state: $(1) name, $(2) rtl or a netlist, $(3) work folder
grade_bench_run = SIM_FOUR_STATE="$(SIM_FOUR_STATE)" BENCH_TOP=$(GRADE_BENCH_TOP) BENCH_FILES="$(GRADE_BENCH_FILES)" \
    tclsh scripts/bench_run.tcl $(1) $(2) $(3) $(GRADE_BENCH_PLUSARGS)

# The bench on the grade's RTL and on both netlists
# Sign-off runs an extra bench on the RTL alone, for coverage and mutants, and
# its gate simulation takes only the released runs. The netlists are read as
# they stand and never rebuilt here.
bench-queue-125:
	@echo "bench-queue-125: $(GRADE_BENCH_TOP) on the RTL of $(DESIGN_FILE), $(SYNTH_NETLIST) and $(FINAL_NETLIST)"
	@failed=""; \
	    DESIGN_FILE=$(DESIGN_FILE) $(call grade_bench_run,queue_125_rtl,rtl,$(GRADE_BENCH_DIR)/rtl) || failed="$$failed rtl"; \
	    $(call grade_bench_run,queue_125_synth,$(SYNTH_NETLIST),$(GRADE_BENCH_DIR)/synth) || failed="$$failed synth"; \
	    $(call grade_bench_run,queue_125_final,$(FINAL_NETLIST),$(GRADE_BENCH_DIR)/final) || failed="$$failed final"; \
	    if [ -n "$$failed" ]; then echo "FAIL bench_queue_125 the read queue bench failed on:$$failed"; exit 1; fi
	@echo "PASS bench_queue_125 the read queue bench passes on the RTL and on both netlists"

# Run the bench on a patched copy of the RTL and expect its own error:
# $(1) change of tests/cases/bench_queue_125/patch_rtl.py, $(2) pattern
define grade_bench_expect_fail
	@mkdir -p $(GRADE_BENCH_TESTS)
	python3 tests/cases/bench_queue_125/patch_rtl.py $(DESIGN_FILE) $(GRADE_BENCH_TESTS)/$(1) $(1)
	@echo "test: the read queue bench on the RTL with the change $(1)"
	@if DESIGN_FILE=$(GRADE_BENCH_TESTS)/$(1)/design.json $(call grade_bench_run,$(1),rtl,$(GRADE_BENCH_TESTS)/$(1)/run) \
	    > $(GRADE_BENCH_TESTS)/$(1).log 2>&1; then \
	    cat $(GRADE_BENCH_TESTS)/$(1).log; echo "FAIL: the read queue bench passed the RTL with the change $(1)"; exit 1; fi
	@cat $(GRADE_BENCH_TESTS)/$(1).log
	@grep -q "^BENCH FAIL" $(GRADE_BENCH_TESTS)/$(1)/run/bench.log \
	    || { tail -5 $(GRADE_BENCH_TESTS)/$(1)/run/bench.log; echo "FAIL: the bench did not reach a verdict on the change $(1)"; exit 1; }
	@grep -E "$(2)" $(GRADE_BENCH_TESTS)/$(1)/run/bench.log | head -4 | cut -c1-240 | grep . \
	    || { grep "ERROR" $(GRADE_BENCH_TESTS)/$(1)/run/bench.log | head -5; \
	         echo "FAIL: the bench failed on the change $(1), but not with '$(2)'"; exit 1; }
endef

# The read queue's full condition removed, so that bpm_ready never drops for it
test-bench-queue-125:
	$(call grade_bench_expect_fail,full_removed,$(GRADE_BENCH_FULL_REMOVED))
	@echo "PASS: the read queue bench rejects the RTL without the queue's full condition"

# The grade's mutant 4, the sequencer's abandon_event without its reset
test-survivor-4-125:
	$(call grade_bench_expect_fail,abandon_event_unreset,$(GRADE_BENCH_SURVIVOR_4))
	@echo "PASS: the read queue bench kills mutant 4 (abandon_event without its reset)"

else
# Targets that the grade's own lists name already have this rule from scripts/grade_checks.mk
grade_bench_targets := $(filter-out $(GRADE_OWN_CHECKS) $(GRADE_TESTS),bench-queue-125 test-bench-queue-125 test-survivor-4-125)
ifneq ($(grade_bench_targets),)
$(grade_bench_targets):
	@echo "FAIL: $@ runs on the 125 MHz grade, so call it with VARIANT=125"; exit 1
endif
endif
