# Patched testbench of metal revision 1

M1_TB_SRC ?= build/m1/src
M1_TB_FILES = $(M1_TB_SRC)/model/fofb_model_pkg.sv $(M1_TB_SRC)/tb/fofb_engine_tb.sv
M1_TB_SYNTH_NETLIST ?= build/m1/synth/fofb_engine.v
M1_TB_FINAL_NETLIST ?= build/m1/final.v
M1_TB_DIR ?= build/m1/checks/bench_m1
M1_TB_TESTS = $(M1_TB_DIR)/tests

# The runs on each netlist: the metal revision run, and the released runs
# that write INIT during a sample or CLEAR the counters
M1_TB_RUNS ?= metal_revision registers races stream

# The grade's netlists, which lack the change
M1_TB_BASE_SYNTH_NETLIST ?= build/grade_125/synth/fofb_engine.v
M1_TB_BASE_FINAL_NETLIST ?= build/grade_125/pnr/final.v

# Errors that the metal revision run must give on the grade's base level
M1_TB_ID_MISS := ERROR metal revision: ID read 46424531, expected 46424533
M1_TB_CLEAR_MISS := ERROR metal revision: SAMPLE_CYCLES [1-9][0-9]* after a clear in the cycle of the sample's end, expected 0
M1_TB_STATUS_MISS := ERROR metal revision: STATUS read idle between the INIT write and the initialization pass

.PHONY: bench-m1-netlists test-bench-m1-netlists test-m1-bench-base

ifeq ($(VARIANT),m1)

# Run the bench once, four-state, at the grade's clk period: $(1) name, $(2) rtl or a netlist,
# $(3) work folder, $(4) run
m1_tb_run = SIM_FOUR_STATE="$(SIM_FOUR_STATE)" BENCH_TOP=fofb_engine_tb BENCH_FILES="$(M1_TB_FILES)" \
    tclsh scripts/bench_run.tcl $(1) $(2) $(3) +test=$(4) +period_ns=8

# Check a failed metal revision run for its three errors: $(1) bench log
define m1_tb_three_misses
	@grep -q "^BENCH FAIL" $(1) || { tail -5 $(1); echo "FAIL: the bench reached no verdict, see $(1)"; exit 1; }
	@for miss in "$(M1_TB_ID_MISS)" "$(M1_TB_CLEAR_MISS)" "$(M1_TB_STATUS_MISS)"; do \
	    grep -m 1 -E "$$miss" $(1) | cut -c1-200 | grep . \
	        || { grep ERROR $(1) | head -5; echo "FAIL: no error '$$miss' in $(1)"; exit 1; }; \
	done
endef

# The patched bench on the resynthesized and the final netlists
# Sign-off's gate simulation runs only the released runs, so this check
# adds the metal revision run. The netlists are read as they stand and never
# rebuilt here.
bench-m1-netlists: $(M1_TB_SRC)/applied
	@echo "bench-m1-netlists: $(strip $(M1_TB_RUNS)) on $(M1_TB_SYNTH_NETLIST) and $(M1_TB_FINAL_NETLIST)"
	@failed=""; \
	for netlist in synth final; do \
	    case $$netlist in synth) file=$(M1_TB_SYNTH_NETLIST) ;; *) file=$(M1_TB_FINAL_NETLIST) ;; esac; \
	    if [ ! -r $$file ]; then \
	        echo "FAIL bench_m1_netlists_$$netlist cannot read $$file"; failed="$$failed $$netlist"; continue; \
	    fi; \
	    for run in $(M1_TB_RUNS); do \
	        $(call m1_tb_run,m1_netlists_$${netlist}_$$run,$$file,$(M1_TB_DIR)/$$netlist/$$run,$$run) \
	            || failed="$$failed $$netlist:$$run"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL bench_m1_netlists the patched bench failed on$$failed"; exit 1; fi
	@echo "PASS bench_m1_netlists $(strip $(M1_TB_RUNS)) pass on both netlists"

# See the netlist check fail on the grade's own netlists
test-bench-m1-netlists: $(M1_TB_SRC)/applied
	@mkdir -p $(M1_TB_TESTS)
	@echo "test: bench-m1-netlists on $(M1_TB_BASE_SYNTH_NETLIST) and $(M1_TB_BASE_FINAL_NETLIST)"
	@if $(MAKE) --no-print-directory bench-m1-netlists M1_TB_RUNS=metal_revision M1_TB_DIR=$(M1_TB_TESTS)/base_netlists \
	    M1_TB_SYNTH_NETLIST=$(M1_TB_BASE_SYNTH_NETLIST) M1_TB_FINAL_NETLIST=$(M1_TB_BASE_FINAL_NETLIST) \
	    > $(M1_TB_TESTS)/base_netlists.log 2>&1; then \
	    cat $(M1_TB_TESTS)/base_netlists.log; echo "FAIL: bench-m1-netlists passed the grade's netlists"; exit 1; fi
	@grep -E "^FAIL" $(M1_TB_TESTS)/base_netlists.log
	@grep -q "^FAIL bench_m1_netlists the patched bench failed on synth:metal_revision final:metal_revision$$" \
	    $(M1_TB_TESTS)/base_netlists.log || { echo "FAIL: bench-m1-netlists failed for another reason"; exit 1; }
	$(call m1_tb_three_misses,$(M1_TB_TESTS)/base_netlists/synth/metal_revision/bench.log)
	$(call m1_tb_three_misses,$(M1_TB_TESTS)/base_netlists/final/metal_revision/bench.log)
	@echo "PASS: bench-m1-netlists rejects the grade's netlists"

# See the metal revision run fail on the grade's base RTL, once for each change
test-m1-bench-base: $(M1_TB_SRC)/applied
	@mkdir -p $(M1_TB_TESTS)
	@echo "test: the metal revision run on the RTL of design_125.json"
	@if DESIGN_FILE=design_125.json $(call m1_tb_run,m1_bench_base,rtl,$(M1_TB_TESTS)/base_rtl,metal_revision) \
	    > $(M1_TB_TESTS)/base_rtl.log 2>&1; then \
	    cat $(M1_TB_TESTS)/base_rtl.log; echo "FAIL: the metal revision run passed the grade's base RTL"; exit 1; fi
	@cat $(M1_TB_TESTS)/base_rtl.log
	$(call m1_tb_three_misses,$(M1_TB_TESTS)/base_rtl/bench.log)
	@echo "PASS: the metal revision run rejects the grade's base RTL on the ID, the clear and STATUS"

else
bench-m1-netlists test-bench-m1-netlists test-m1-bench-base:
	@echo "FAIL: $@ runs on metal revision 1, so call it with VARIANT=m1"; exit 1
endif
