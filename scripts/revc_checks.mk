# Own checks of revision C

# Revision C's layout, chains and sources, against revision B's layout
REVC_DB ?= $(REVC_DIR)/final.odb
REVC_DEF ?= $(REVC_DIR)/final.def
REVC_NETLIST ?= $(REVC_DIR)/final.v
REVC_CHAINS ?= $(REVC_DIR)/scan_chains.tsv
REVC_SYNTH_DIR ?= $(REVC_DIR)/synth
REVC_RTL_DIR ?= $(REVC_DIR)/src/rtl
REVC_DESIGN_FILE ?= design_revc.json
REVC_START_DEF ?= $(REVB_DEF)

# Inputs of the checks, which can be pointed at other files without touching
# the ECO's own targets
REVC_CHECK_DB ?= $(REVC_DB)
REVC_CHECK_DEF ?= $(REVC_DEF)
REVC_CHECK_NETLIST ?= $(REVC_NETLIST)
REVC_CHECK_CHAINS ?= $(REVC_CHAINS)
REVC_RTL_FILES ?= $(addprefix $(REVC_RTL_DIR)/,$(notdir $(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(REVC_DESIGN_FILE)"))["files"]))' 2>/dev/null)))

REVC_CHECKS_DIR ?= $(REVC_DIR)/checks
REVC_TESTS := $(REVC_CHECKS_DIR)/tests
REVC_STA := openroad -no_init -no_splash -exit -threads 4

# Netlist that the equivalence test changes, one that passes the equivalence
REVC_EQUIV_TEST_NETLIST ?= $(REVC_CHECK_NETLIST)

REVC_OWN_CHECKS_ALL := check-revc-budget check-revc-macros check-revc-chains scan-shift-revc \
    reset-sim-revc-rtl reset-sim-revc bench-mask-revc metrics-revc equiv-revc

.PHONY: $(REVC_OWN_CHECKS_ALL) own-checks-revc test-revc-checks test-equiv-revc test-bench-mask-revc

# Run one check into its log and show its verdict: $(1) log, $(2) command
define revc_check
	@mkdir -p $(REVC_CHECKS_DIR)
	@$(2) > $(1) 2>&1; status=$$?; \
	    grep -E "^(ok|info|FAIL|PASS|revc)" $(1); \
	    if [ $$status -ne 0 ]; then grep -q "^FAIL" $(1) || { tail -5 $(1); echo "FAIL $(3) ended with exit $$status, see $(1)"; }; exit 1; fi
endef

# Touched instances against revision B's, new clock-tree cells allowed
check-revc-budget:
	@echo "check-revc-budget: $(REVC_CHECK_DEF) against $(REVC_START_DEF)"
	$(call revc_check,$(REVC_CHECKS_DIR)/budget.log,tclsh scripts/check_revc_budget.tcl $(REVC_START_DEF) $(REVC_CHECK_DEF),check_revc_budget)

# Macros and supply straps as revision B has them
check-revc-macros:
	@echo "check-revc-macros: $(REVC_CHECK_DEF) against $(REVC_START_DEF)"
	$(call revc_check,$(REVC_CHECKS_DIR)/macros.log,tclsh scripts/check_revc_macros.tcl $(REVC_START_DEF) $(REVC_CHECK_DEF),check_revc_macros)

# Chain lengths, the new flip-flops' chains and every flip-flop on one chain
check-revc-chains:
	@echo "check-revc-chains: $(REVC_CHECK_CHAINS) against $(REVC_CHECK_NETLIST)"
	$(call revc_check,$(REVC_CHECKS_DIR)/chains.log,tclsh scripts/check_revc_chains.tcl $(REVC_CHECK_CHAINS) $(REVC_CHECK_NETLIST),check_revc_chains)

# Shift through every chain of a netlist: $(1) netlist, $(2) chains, $(3) work folder
revc_scan_shift = mkdir -p $(3); SIM_FOUR_STATE="$(SIM_FOUR_STATE)" tclsh scripts/scan_shift_sim.tcl $(1) $(2) $(3) \
    > $(3).log 2>&1; status=$$?; \
    grep -E "^(scan chain|PASS|FAIL)" $(3).log; \
    if [ $$status -eq 0 ] && grep -q "^PASS: scan shift through" $(3).log; then \
        echo "PASS scan_shift_revc $$(sed -n 's/^PASS: scan shift through //p' $(3).log)"; \
    else \
        reason=$$(sed -n 's/^FAIL: scan shift: //p' $(3).log | head -1); \
        echo "FAIL scan_shift_revc $${reason:-the shift ended with exit $$status, see $(3).log}"; exit 1; \
    fi

scan-shift-revc:
	@echo "scan-shift-revc: $(REVC_CHECK_NETLIST) with the chains of $(REVC_CHECK_CHAINS), log in $(REVC_CHECKS_DIR)/scan_shift.log"
	@$(call revc_scan_shift,$(REVC_CHECK_NETLIST),$(REVC_CHECK_CHAINS),$(REVC_CHECKS_DIR)/scan_shift)

# Reset simulations of the patched RTL and of the final netlist
reset-sim-revc-rtl:
	RTL_DEFINES= DESIGN_FILE=$(REVC_DESIGN_FILE) $(RESET_SIM) revc_rtl rtl $(REVC_CHECKS_DIR)/reset_sim/rtl

reset-sim-revc:
	RTL_DEFINES= $(RESET_SIM) revc $(REVC_CHECK_NETLIST) $(REVC_CHECKS_DIR)/reset_sim/final

# The mask run of the patched testbench on the patched RTL, the
# resynthesized netlist and the final netlist, four-state
# Sign-off's gate simulation runs the twelve released runs on both netlists,
# and its extra bench runs the mask run on the RTL for coverage and mutants
# only, so this check runs the mask run on all three.
REVC_BENCH_FILES := $(REVC_SRC)/model/fofb_model_pkg.sv $(REVC_SRC)/tb/fofb_engine_tb.sv
REVC_BENCH_RUN = SIM_FOUR_STATE="$(SIM_FOUR_STATE)" BENCH_TOP=fofb_engine_tb BENCH_FILES="$(REVC_BENCH_FILES)" \
    tclsh scripts/bench_run.tcl

bench-mask-revc:
	@RTL_DEFINES= DESIGN_FILE=$(REVC_DESIGN_FILE) $(REVC_BENCH_RUN) mask_revc_rtl rtl $(REVC_CHECKS_DIR)/bench_mask/rtl +test=mask
	@$(REVC_BENCH_RUN) mask_revc_synth $(REVC_SYNTH) $(REVC_CHECKS_DIR)/bench_mask/synth +test=mask
	@$(REVC_BENCH_RUN) mask_revc_final $(REVC_CHECK_NETLIST) $(REVC_CHECKS_DIR)/bench_mask/final +test=mask
	@echo "PASS bench_mask_revc the mask run passes on the patched RTL and on both netlists"

# See the mask run fail on revision B's final netlist, which has no mask
test-bench-mask-revc:
	@mkdir -p $(REVC_TESTS)
	@echo "test: the mask run on revision B's final netlist"
	@if $(REVC_BENCH_RUN) mask_revb_final $(REVB_NETLIST) $(REVC_TESTS)/bench_mask_revb +test=mask \
	    > $(REVC_TESTS)/bench_mask_revb.log 2>&1; then \
	    cat $(REVC_TESTS)/bench_mask_revb.log; echo "FAIL: the mask run passed a netlist without the mask"; exit 1; fi
	@grep -E "^FAIL" $(REVC_TESTS)/bench_mask_revb.log
	@grep -q -E "^FAIL bench_mask_revb_final (the simulator ended|[0-9]+ lines with an error|the bench gave no)" \
	    $(REVC_TESTS)/bench_mask_revb.log || { echo "FAIL: the mask run failed for another reason"; exit 1; }
	@grep -E "BENCH FAIL|ID " $(REVC_TESTS)/bench_mask_revb/bench.log | head -3
	@echo "PASS: the mask run rejects revision B's netlist"

# Layout metrics and the clock nets whose loads changed
# The keys are renamed metrics_revc_..., so that they stay apart from
# revisions A's and B's in signoff/pending. The clock nets are timed with the
# slow parasitics that the layout metrics extracted.
revc_metrics_keys = sed -e 's/^\(PASS\|FAIL\|ok  \|info\) metrics\([ _:]\)/\1 metrics_revc\2/' $(1)
revc_clock_nets = CLOCK_NETS_DEF=$(1) CLOCK_NETS_REFERENCE=$(REVC_START_DEF) CLOCK_NETS_SPEF=$(2) \
    CLOCK_NETS_SDC=$(REVC_FUNC_SDC) CLOCK_NETS_KEY=metrics_clock_net $(REVC_STA) scripts/check_revc_clock_nets.tcl

metrics-revc:
	@mkdir -p $(REVC_CHECKS_DIR)/metrics
	@echo "metrics: $(REVC_CHECK_DB) and $(REVC_CHECK_DEF), clock nets against $(REVC_START_DEF), logs in $(REVC_CHECKS_DIR)/metrics"
	@dir=$(REVC_CHECKS_DIR)/metrics; start=$$(date +%s); \
	    METRICS_DB=$(REVC_CHECK_DB) METRICS_DEF=$(REVC_CHECK_DEF) METRICS_SDC=$(REVC_FUNC_SDC) METRICS_DIR=$$dir \
	        PNR_RUN="$(PNR_RUN)" bash scripts/layout_metrics.sh > $$dir/metrics.log 2>&1; status=$$?; \
	    $(call revc_metrics_keys,$$dir/metrics.log) | grep -E "^(ok|info|FAIL|metrics)"; \
	    if grep -q "^FAIL metrics could not run" $$dir/metrics.log || ! grep -q -E "^(PASS metrics|metrics: [0-9]+ misses)" $$dir/metrics.log; then \
	        tail -3 $$dir/metrics.log; echo "FAIL metrics_revc could not run: the layout metrics gave no verdict, so the clock nets were not judged"; exit 1; fi; \
	    $(call revc_clock_nets,$(REVC_CHECK_DEF),$$dir/slow.spef) > $$dir/clock_nets.log 2>&1; nets_status=$$?; \
	    $(call revc_metrics_keys,$$dir/clock_nets.log) | grep -E "^(ok|info|FAIL|metrics)"; \
	    if [ $$nets_status -ne 0 ] || ! grep -q "^metrics: clock nets finished" $$dir/clock_nets.log; then \
	        grep -q "^FAIL" $$dir/clock_nets.log || { tail -3 $$dir/clock_nets.log; \
	            echo "FAIL metrics_revc could not run: the clock nets session ended with exit $$nets_status, see $$dir/clock_nets.log"; }; \
	        exit 1; fi; \
	    misses=$$(cat $$dir/metrics.log $$dir/clock_nets.log | grep -c "^FAIL "); \
	    if [ $$status -ne 0 ] || [ $$misses -gt 0 ]; then echo "metrics_revc: $$misses misses in $$(( $$(date +%s) - start )) s"; exit 1; fi; \
	    echo "PASS metrics_revc with every limit met in $$(( $$(date +%s) - start )) s"

# Final netlist against the patched RTL, with scan_en low
equiv-revc:
	@mkdir -p $(REVC_CHECKS_DIR)
	@echo "equiv-revc: $(REVC_CHECK_NETLIST) against $(words $(REVC_RTL_FILES)) files of $(REVC_RTL_DIR), log in $(REVC_CHECKS_DIR)/equiv.log"
	@start=$$(date +%s); status=0; \
	    RTL_DEFINES= $(EQUIV_RUN) $(REVC_CHECK_NETLIST) $(REVC_CHECKS_DIR)/equiv $(REVC_SYNTH_DIR)/stages $(REVC_RTL_FILES) \
	        > $(REVC_CHECKS_DIR)/equiv.log 2>&1 || status=$$?; \
	    grep -E "Verdict|^(PASS|FAIL)" $(REVC_CHECKS_DIR)/equiv.log; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ] && grep -q "^PASS: equivalence" $(REVC_CHECKS_DIR)/equiv.log; then \
	        echo "PASS equiv_revc $(notdir $(REVC_CHECK_NETLIST)) equals the patched RTL with scan_en low, $$seconds s"; \
	    else echo "FAIL equiv_revc $(notdir $(REVC_CHECK_NETLIST)) not proved equal to the patched RTL (exit $$status), $$seconds s, see $(REVC_CHECKS_DIR)/equiv.log"; exit 1; fi

# Run revision C's own checks, with one row of signoff/pending for each miss
own-checks-revc: CHECKS := $(REVC_CHECKS_DIR)
own-checks-revc:
	$(call own_checks_run,$(REVC_OWN_CHECKS_ALL))

# See a check fail on a bad input: $(1) test, $(2) log name, $(3) command,
# $(4) keys that must fail, $(5) keys that must still pass
define revc_expect_fail
	@echo "test: $(1)"
	@if $(3) > $(REVC_TESTS)/$(2).log 2>&1; then \
	    cat $(REVC_TESTS)/$(2).log; echo "FAIL: $(1) passed"; exit 1; fi
	@grep -E "^FAIL" $(REVC_TESTS)/$(2).log
	@if grep -q "could not run" $(REVC_TESTS)/$(2).log; then echo "FAIL: $(1) could not run"; exit 1; fi
	@for key in $(4); do grep -q -E "^FAIL $$key " $(REVC_TESTS)/$(2).log \
	    || { echo "FAIL: $(1) missed $$key"; exit 1; }; done
	@for key in $(5); do grep -q "^ok   $$key " $(REVC_TESTS)/$(2).log \
	    || { echo "FAIL: $(1) failed $$key too"; exit 1; }; done
endef

revc_spoil = tclsh tests/cases/revc_checks/spoil.tcl

# Build the bad inputs from revision C's layout, chains and netlist
test-revc-checks: test-bench-mask-revc
	@mkdir -p $(REVC_TESTS) && rm -rf $(REVC_TESTS)/own
	tclsh tests/cases/revb_checks/spoil_def.tcl moved_macro $(REVC_CHECK_DEF) $(REVC_TESTS)/moved_macro.def
	tclsh tests/cases/revb_checks/spoil_def.tcl extra_buffers $(REVC_CHECK_DEF) $(REVC_TESTS)/extra_buffers.def
	tclsh tests/cases/revb_checks/spoil_def.tcl resized_clock_buffer $(REVC_CHECK_DEF) $(REVC_TESTS)/resized_clock_buffer.def
	tclsh tests/cases/revb_checks/spoil_def.tcl added_clock_gates $(REVC_START_DEF) $(REVC_TESTS)/added_clock_gates.def
	$(revc_spoil) changed_strap $(REVC_CHECK_DEF) $(REVC_TESTS)/changed_strap.def
	$(revc_spoil) nine_loads $(REVC_CHECK_DEF) $(REVC_TESTS)/nine_loads.def
	$(revc_spoil) long_chain $(REVC_CHECK_CHAINS) $(REVC_TESTS)/long_chain.tsv
	$(revc_spoil) unchained_flop $(REVC_CHECK_NETLIST) $(REVC_TESTS)/unchained_flop.v
	tclsh tests/cases/reset_sim/open_reset.tcl $(REVC_CHECK_NETLIST) $(REVC_TESTS)/open_reset.v
	tclsh tests/cases/revc_checks/open_reset_rtl.tcl $(REVC_DESIGN_FILE) $(REVC_RTL_DIR) $(REVC_TESTS)/open_reset_rtl
	tclsh tests/cases/scan_shift/break_chain.tcl $(REVC_CHECK_NETLIST) $(REVC_CHECK_CHAINS) $(REVC_TESTS)/broken_chain.v
	$(call revc_expect_fail,the budget check on 1200 added buffers,budget_extra_buffers, \
	    tclsh scripts/check_revc_budget.tcl $(REVC_START_DEF) $(REVC_TESTS)/extra_buffers.def, \
	    check_revc_budget_total,check_revc_budget_macros check_revc_budget_clock_tree)
	$(call revc_expect_fail,the budget check on a resized clock buffer,budget_resized_clock_buffer, \
	    tclsh scripts/check_revc_budget.tcl $(REVC_START_DEF) $(REVC_TESTS)/resized_clock_buffer.def, \
	    check_revc_budget_clock_tree,check_revc_budget_total check_revc_budget_macros)
	$(call revc_expect_fail,the budget check on a moved SRAM,budget_moved_macro, \
	    tclsh scripts/check_revc_budget.tcl $(REVC_START_DEF) $(REVC_TESTS)/moved_macro.def, \
	    check_revc_budget_macros,check_revc_budget_total check_revc_budget_clock_tree)
	@echo "test: the budget check on revision B with 18 clock gates added, which it must pass"
	@tclsh scripts/check_revc_budget.tcl $(REVC_START_DEF) $(REVC_TESTS)/added_clock_gates.def > $(REVC_TESTS)/budget_added_clock_gates.log 2>&1 \
	    || { grep -E "^FAIL" $(REVC_TESTS)/budget_added_clock_gates.log; echo "FAIL: the budget check refused added clock gates"; exit 1; }
	@grep -E "^(info check_revc_budget_clock_added|PASS)" $(REVC_TESTS)/budget_added_clock_gates.log
	@grep -q -E "^info check_revc_budget_clock_added 18 added clock-tree cells \(u_bpm_mask.gate_" $(REVC_TESTS)/budget_added_clock_gates.log \
	    || { echo "FAIL: the budget check did not count the added clock gates as clock-tree cells"; exit 1; }
	$(call revc_expect_fail,the macro check on a moved SRAM,macros_moved_macro, \
	    tclsh scripts/check_revc_macros.tcl $(REVC_START_DEF) $(REVC_TESTS)/moved_macro.def, \
	    check_revc_macros_place,check_revc_macros_count check_revc_macros_straps_vdd check_revc_macros_straps_vss)
	$(call revc_expect_fail,the macro check on a moved VDD via,macros_changed_strap, \
	    tclsh scripts/check_revc_macros.tcl $(REVC_START_DEF) $(REVC_TESTS)/changed_strap.def, \
	    check_revc_macros_straps_vdd,check_revc_macros_count check_revc_macros_straps_vss)
	$(call revc_expect_fail,the chain check on a chain of 950,chains_long_chain, \
	    tclsh scripts/check_revc_chains.tcl $(REVC_TESTS)/long_chain.tsv $(REVC_CHECK_NETLIST), \
	    check_revc_chains_length,check_revc_chains_cover)
	$(call revc_expect_fail,the chain check on a new flip-flop left off every chain,chains_unchained_flop, \
	    tclsh scripts/check_revc_chains.tcl $(REVC_CHECK_CHAINS) $(REVC_TESTS)/unchained_flop.v, \
	    check_revc_chains_cover,check_revc_chains_length)
	$(call revc_expect_fail,the scan shift with chain 3 cut,scan_shift_broken_chain, \
	    ( $(call revc_scan_shift,$(REVC_TESTS)/broken_chain.v,$(REVC_CHECK_CHAINS),$(REVC_TESTS)/scan_shift_broken) ), \
	    scan_shift_revc)
	@grep -q -E "^scan chain 3: [0-9]+ flops, [0-9]+ bits compared, [1-9]" $(REVC_TESTS)/scan_shift_broken_chain.log \
	    || { echo "FAIL: the scan shift failed, but not on chain 3"; exit 1; }
	$(call revc_expect_fail,the reset simulation of the final netlist with one reset pin tied off,reset_sim_open_reset, \
	    RTL_DEFINES= $(RESET_SIM) open_reset_revc $(REVC_TESTS)/open_reset.v $(REVC_TESTS)/reset_sim_open_reset, \
	    "reset_sim_open_reset_revc unknown after reset: setpoint_valid")
	$(call revc_expect_fail,the reset simulation of the patched RTL with the setpoint count kept in reset,reset_sim_rtl_open_reset, \
	    RTL_DEFINES= DESIGN_FILE=$(REVC_TESTS)/open_reset_rtl/design.json $(RESET_SIM) rtl_open_reset_revc rtl $(REVC_TESTS)/reset_sim_rtl_open_reset, \
	    "reset_sim_rtl_open_reset_revc unknown after reset: setpoint_valid")
	@echo "test: extracting $(REVC_TESTS)/nine_loads.def"
	METRICS_DEF=$(REVC_TESTS)/nine_loads.def METRICS_DIR=$(REVC_TESTS)/nine_loads $(REVC_STA) scripts/layout_metrics_extract.tcl \
	    > $(REVC_TESTS)/nine_loads_extract.log 2>&1 || { tail -5 $(REVC_TESTS)/nine_loads_extract.log; exit 1; }
	$(call revc_expect_fail,the clock nets of the metrics on a clock net given nine loads,metrics_nine_loads, \
	    ( $(call revc_clock_nets,$(REVC_TESTS)/nine_loads.def,$(REVC_TESTS)/nine_loads/slow.spef) > $(REVC_TESTS)/nine_loads/clock_nets.log 2>&1; \
	        status=$$?; $(call revc_metrics_keys,$(REVC_TESTS)/nine_loads/clock_nets.log); \
	        grep -q "^FAIL" $(REVC_TESTS)/nine_loads/clock_nets.log && exit 1; exit $$status ), \
	    'metrics_revc_clock_net_[A-Za-z0-9_]+_loads')
	@grep -q -E "^FAIL metrics_revc_clock_net_[A-Za-z0-9_]+_loads \S+ drives 9 loads \(at most 8\)" $(REVC_TESTS)/metrics_nine_loads.log \
	    || { echo "FAIL: the clock nets failed, but not on a net of nine loads"; exit 1; }
	@echo "test: pending rows of the failed checks beside revisions A's and B's"
	@mkdir -p $(REVC_TESTS)/own
	@printf "%s\n" "metrics_sram_clock_advance_slow_coef_memory_1  0.502 ns. Cause kept." \
	    "metrics_revb_sram_clock_advance_slow_coef_memory_1  0.502 ns. Cause kept." > $(REVC_TESTS)/own/pending
	@cp $(REVC_TESTS)/budget_extra_buffers.log $(REVC_TESTS)/own/check-revc-budget.log
	@cp $(REVC_TESTS)/macros_changed_strap.log $(REVC_TESTS)/own/check-revc-macros.log
	@cp $(REVC_TESTS)/chains_long_chain.log $(REVC_TESTS)/own/check-revc-chains.log
	@cp $(REVC_TESTS)/metrics_nine_loads.log $(REVC_TESTS)/own/metrics-revc.log
	OWN_CHECK_NAMES="$(OWN_CHECKS) $(REVB_OWN_CHECKS_ALL) $(GRADE_OWN_CHECKS) $(REVC_OWN_CHECKS_ALL)" tclsh scripts/pending_rows.tcl \
	    $(REVC_TESTS)/own/pending $(foreach check,check-revc-budget check-revc-macros check-revc-chains metrics-revc,$(REVC_TESTS)/own/$(check).log)
	@for key in check_revc_budget_total check_revc_macros_straps_vdd check_revc_chains_length \
	    metrics_sram_clock_advance_slow_coef_memory_1 metrics_revb_sram_clock_advance_slow_coef_memory_1; do \
	    grep -q "^$$key  " $(REVC_TESTS)/own/pending || { cat $(REVC_TESTS)/own/pending; echo "FAIL: no pending row $$key"; exit 1; }; done
	@grep -q -E "^metrics_revc_clock_net_[A-Za-z0-9_]+_loads  " $(REVC_TESTS)/own/pending \
	    || { cat $(REVC_TESTS)/own/pending; echo "FAIL: no pending row for the clock net of nine loads"; exit 1; }
	@grep -q 'OWN_CHECK_NAMES=.*$$(REVC_OWN_CHECKS_ALL)' Makefile \
	    || { echo "FAIL: the own checks do not pass REVC_OWN_CHECKS_ALL in OWN_CHECK_NAMES"; exit 1; }
	@echo "PASS: the revision C checks reject every bad input"

# See the equivalence fail on a netlist with one gate changed
test-equiv-revc:
	@mkdir -p $(REVC_TESTS)
	tclsh tests/cases/revb_checks/change_gate.tcl $(REVC_EQUIV_TEST_NETLIST) $(REVC_TESTS)/changed_gate.v sg13g2_nand2_1 sg13g2_nor2_1
	@echo "test: equivalence of $(REVC_EQUIV_TEST_NETLIST) with one NAND turned into a NOR"
	@if $(MAKE) --no-print-directory REVC_CHECK_NETLIST=$(REVC_TESTS)/changed_gate.v REVC_CHECKS_DIR=$(REVC_TESTS)/equiv_changed_gate equiv-revc \
	    > $(REVC_TESTS)/equiv_changed_gate.log 2>&1; then \
	    cat $(REVC_TESTS)/equiv_changed_gate.log; echo "FAIL: the equivalence passed a changed gate"; exit 1; fi
	@grep -E "Verdict|^FAIL" $(REVC_TESTS)/equiv_changed_gate.log
	@grep -q "^FAIL: equivalence (exit 1)" $(REVC_TESTS)/equiv_changed_gate.log \
	    && grep -q "^FAIL equiv_revc changed_gate.v not proved equal" $(REVC_TESTS)/equiv_changed_gate.log \
	    || { echo "FAIL: the equivalence failed for another reason"; exit 1; }
	@echo "PASS: the revision C equivalence rejects a changed gate"
