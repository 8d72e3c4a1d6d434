# Own checks of revision B

REVB_CHECKS_DIR := $(BUILD)/revb_checks
REVB_TESTS := $(REVB_CHECKS_DIR)/tests
REVB_START_DEF := $(FINAL_DEF)
REVB_START_NETLIST := $(FINAL_NETLIST)
REVB_STA := openroad -no_init -exit -threads 4

REVB_OWN_CHECKS := check-revb-budget check-revb-macros check-revb-sdc

.PHONY: $(REVB_OWN_CHECKS) equiv-revb test-revb-checks test-equiv-revb

# Run one check into its log and show its verdict: $(1) log, $(2) command
define revb_check
	@mkdir -p $(REVB_CHECKS_DIR)
	@$(2) > $(1) 2>&1; status=$$?; \
	    grep -E "^(ok|info|FAIL|PASS|revb)" $(1); \
	    if [ $$status -ne 0 ]; then grep -q "^FAIL" $(1) || tail -5 $(1); exit 1; fi
endef

REVB_SDC_ENV = CHECK_DEF=$(REVB_START_DEF) BASE_FUNC_SDC=$(FUNC_SDC) BASE_SHIFT_SDC=$(SHIFT_SDC)

# Touched instances against 3% of revision A's
check-revb-budget:
	@echo "check-revb-budget: $(REVB_DEF) against $(REVB_START_DEF)"
	$(call revb_check,$(REVB_CHECKS_DIR)/budget.log,tclsh scripts/check_revb_budget.tcl $(REVB_START_DEF) $(REVB_DEF))

# Macros at revision A's places and orientations
check-revb-macros:
	@echo "check-revb-macros: $(REVB_DEF) against $(REVB_START_DEF)"
	$(call revb_check,$(REVB_CHECKS_DIR)/macros.log,tclsh scripts/check_revb_macros.tcl $(REVB_START_DEF) $(REVB_DEF))

# Constraints as written and as the timer reads them on revision A's layout
check-revb-sdc:
	@echo "check-revb-sdc: $(REVB_FUNC_SDC) and $(REVB_SHIFT_SDC) against $(FUNC_SDC) and $(SHIFT_SDC)"
	$(call revb_check,$(REVB_CHECKS_DIR)/sdc.log,$(REVB_SDC_ENV) REVB_FUNC_SDC=$(REVB_FUNC_SDC) REVB_SHIFT_SDC=$(REVB_SHIFT_SDC) \
	    $(REVB_STA) scripts/check_revb_sdc.tcl)

# Revision B's netlist proved equal to revision A's
equiv-revb:
	@mkdir -p $(REVB_CHECKS_DIR)
	@start=$$(date +%s%N); status=0; \
	    $(REVB_EQUIV_RUN) $(REVB_START_NETLIST) $(REVB_NETLIST) $(REVB_CHECKS_DIR)/equiv || status=$$?; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    seconds=$$(( tenths / 10 )).$$(( tenths % 10 )); \
	    if [ $$status -eq 0 ]; then echo "PASS equiv_revb revision B's netlist equals revision A's, $$seconds s"; \
	    else echo "FAIL equiv_revb revision B's netlist not proved equal to revision A's (exit $$status), $$seconds s"; fi; \
	    exit $$status

# See a check fail on a bad input: $(1) test, $(2) log name, $(3) command,
# $(4) keys that must fail, $(5) keys that must still pass
define revb_expect_fail
	@echo "test: $(1)"
	@if $(3) > $(REVB_TESTS)/$(2).log 2>&1; then \
	    cat $(REVB_TESTS)/$(2).log; echo "FAIL: $(1) passed"; exit 1; fi
	@grep -E "^FAIL" $(REVB_TESTS)/$(2).log
	@for key in $(4); do grep -q "^FAIL $$key " $(REVB_TESTS)/$(2).log \
	    || { echo "FAIL: $(1) missed $$key"; exit 1; }; done
	@for key in $(5); do grep -q "^ok   $$key " $(REVB_TESTS)/$(2).log \
	    || { echo "FAIL: $(1) failed $$key too"; exit 1; }; done
endef

# Build the bad inputs from revision A's layout and revision B's constraints
test-revb-checks:
	@mkdir -p $(REVB_TESTS)
	tclsh tests/cases/revb_checks/spoil_def.tcl moved_macro $(REVB_START_DEF) $(REVB_TESTS)/moved_macro.def
	tclsh tests/cases/revb_checks/spoil_def.tcl extra_buffers $(REVB_START_DEF) $(REVB_TESTS)/extra_buffers.def
	tclsh tests/cases/revb_checks/spoil_def.tcl resized_clock_buffer $(REVB_START_DEF) $(REVB_TESTS)/resized_clock_buffer.def
	tclsh tests/cases/revb_checks/replace_line.tcl $(REVB_FUNC_SDC) $(REVB_TESTS)/hold_0p04_func.sdc \
	    "set_clock_uncertainty -hold 0.06 [get_clocks clk]" "set_clock_uncertainty -hold 0.04 [get_clocks clk]"
	tclsh tests/cases/revb_checks/replace_line.tcl $(REVB_SHIFT_SDC) $(REVB_TESTS)/drifted_shift.sdc \
	    "set_clock_uncertainty -setup 0.29 [get_clocks clk]" "set_clock_uncertainty -setup 0.25 [get_clocks clk]"
	$(call revb_expect_fail,the macro check on a moved SRAM,macros_moved_macro, \
	    tclsh scripts/check_revb_macros.tcl $(REVB_START_DEF) $(REVB_TESTS)/moved_macro.def, \
	    check_revb_macros_place,check_revb_macros_count)
	$(call revb_expect_fail,the budget check on a moved SRAM,budget_moved_macro, \
	    tclsh scripts/check_revb_budget.tcl $(REVB_START_DEF) $(REVB_TESTS)/moved_macro.def, \
	    check_revb_budget_macros,check_revb_budget_total check_revb_budget_clock_tree)
	$(call revb_expect_fail,the budget check on 1200 added buffers,budget_extra_buffers, \
	    tclsh scripts/check_revb_budget.tcl $(REVB_START_DEF) $(REVB_TESTS)/extra_buffers.def, \
	    check_revb_budget_total,check_revb_budget_macros check_revb_budget_clock_tree)
	$(call revb_expect_fail,the budget check on a resized clock buffer,budget_resized_clock_buffer, \
	    tclsh scripts/check_revb_budget.tcl $(REVB_START_DEF) $(REVB_TESTS)/resized_clock_buffer.def, \
	    check_revb_budget_clock_tree,check_revb_budget_total check_revb_budget_macros)
	$(call revb_expect_fail,the constraint check on 0.04 ns of hold uncertainty and a drifted setup line,sdc_bad, \
	    $(REVB_SDC_ENV) REVB_FUNC_SDC=$(REVB_TESTS)/hold_0p04_func.sdc REVB_SHIFT_SDC=$(REVB_TESTS)/drifted_shift.sdc \
	        $(REVB_STA) scripts/check_revb_sdc.tcl, \
	    check_revb_sdc_func_text check_revb_sdc_func_timer_hold check_revb_sdc_shift_drift, \
	    check_revb_sdc_func_drift check_revb_sdc_func_timer_transition check_revb_sdc_shift_text check_revb_sdc_shift_timer_hold)
	@echo "test: pending rows of the failed checks"
	@rm -rf $(REVB_TESTS)/own && mkdir -p $(REVB_TESTS)/own && : > $(REVB_TESTS)/own/pending
	@cp $(REVB_TESTS)/budget_extra_buffers.log $(REVB_TESTS)/own/check-revb-budget.log
	@cp $(REVB_TESTS)/macros_moved_macro.log $(REVB_TESTS)/own/check-revb-macros.log
	@cp $(REVB_TESTS)/sdc_bad.log $(REVB_TESTS)/own/check-revb-sdc.log
	tclsh scripts/pending_rows.tcl $(REVB_TESTS)/own/pending $(foreach check,$(REVB_OWN_CHECKS),$(REVB_TESTS)/own/$(check).log)
	@for key in check_revb_budget_total check_revb_macros_place check_revb_sdc_func_timer_hold; do \
	    grep -q "^$$key  " $(REVB_TESTS)/own/pending || { echo "FAIL: no pending row $$key"; exit 1; }; done
	@if grep -q "^[^ ]*:" $(REVB_TESTS)/own/pending; then echo "FAIL: a pending row key holds a colon"; exit 1; fi
	@echo "PASS: the revision B checks reject every bad input"

# See the equivalence fail on revision A's netlist with one gate changed
test-equiv-revb:
	@mkdir -p $(REVB_TESTS)
	@echo "test: revision B equivalence on revision A's final netlist with one NAND turned into a NOR"
	tclsh tests/cases/revb_checks/change_gate.tcl $(REVB_START_NETLIST) $(REVB_TESTS)/changed_gate.v sg13g2_nand2_1 sg13g2_nor2_1
	@if $(REVB_EQUIV_RUN) $(REVB_START_NETLIST) $(REVB_TESTS)/changed_gate.v $(REVB_TESTS)/equiv > $(REVB_TESTS)/equiv.log 2>&1; then \
	    cat $(REVB_TESTS)/equiv.log; echo "FAIL: revision B equivalence passed a changed gate"; exit 1; fi
	@cat $(REVB_TESTS)/equiv.log
	@grep -q "FAIL: revision B equivalence (exit 1)" $(REVB_TESTS)/equiv.log \
	    || { echo "FAIL: revision B equivalence failed for another reason"; exit 1; }
	@echo "PASS: revision B equivalence rejects a changed gate"
