# Own checks of the 125 MHz grade

GRADE_OWN_CHECKS := reset-sim-rtl-125 reset-sim-synth-125 reset-sim-final-125 metrics-125 check-floorplan-125 \
    scan-shift-125 equiv-125 bench-queue-125 tree-second-placement-125 power-trace-125 check-spares check-revision-bits
GRADE_TESTS := test-reset-sim-125 test-metrics-125 test-tree-stop-125 test-floorplan-125 test-scan-shift-125 test-pending-125 \
    test-power-trace-125 test-spares test-revision-bits

.PHONY: $(GRADE_OWN_CHECKS) $(GRADE_TESTS) own-checks-125 test-grade-checks tree-second-placement-125

ifeq ($(VARIANT),125)

# Utilization at the floorplan in revision A's outline
# About 1,000 added flip-flops take revision A's 52% to about 54%, within what
# the lane rows were sized for.
GRADE_UTILIZATION := 51.0 56.0

# Macros of the grade stand where revision A's do
GRADE_MACRO_REFERENCE ?= $(REVISION_A_DIR)/final.def
GRADE_FLOORPLAN_DEF ?= $(LAYOUT_DIR)/floorplan.def

# Bad inputs: the SRAM clocked late, the SRAM moved and how far
GRADE_LATE_SRAM := u_state_arbiter.u_sram.u_macro
GRADE_LATE_SRAM_KEY := state_arbiter
GRADE_LATE_SRAM_MASTER := RM_IHPSG13_1P_256x64_c2_bm_bist
GRADE_MOVED_MACRO := u_orbit_arbiter.u_sram.u_macro
GRADE_MOVED_MICRONS := 10

GRADE_TEST_DIR = $(CHECKS)/tests_125
grade_comma := ,

# Reset simulations of the RTL with the grade's defines, and of its netlists
reset-sim-rtl-125:
	DESIGN_FILE=$(DESIGN_FILE) $(RESET_SIM) rtl_125 rtl $(CHECKS)/reset_sim/rtl_125

reset-sim-synth-125: $(SYNTH_NETLIST)
	$(RESET_SIM) synth_125 $(SYNTH_NETLIST) $(CHECKS)/reset_sim/synth_125

reset-sim-final-125: $(FINAL_NETLIST)
	$(RESET_SIM) final_125 $(FINAL_NETLIST) $(CHECKS)/reset_sim/final_125

# Layout metrics with the grade's limits
# The settings are sourced as the layout sources them, with revision A's
# floorplan in LAYOUT_REFERENCE. The keys are renamed metrics_125_..., so that
# they stay apart from revision A's in signoff/pending.
metrics_125_run = METRICS_DB=$(1) METRICS_DEF=$(2) METRICS_SDC=$(FUNC_SDC) METRICS_DIR=$(3) METRICS_SETTINGS=$(4) \
    LAYOUT_REFERENCE=$(LAYOUT_REFERENCE) PNR_RUN="$(PNR_RUN)" bash scripts/layout_metrics.sh
metrics_125_keys = sed -e 's/^\(PASS\|FAIL\|ok  \|info\) metrics\([ _]\)/\1 metrics_125\2/' $(1)

metrics-125: $(FINAL_DB) $(FINAL_DEF)
	@mkdir -p $(CHECKS)/metrics
	@echo "metrics: $(FINAL_DB) and $(FINAL_DEF) with the limits of $(LAYOUT_SETTINGS), log in $(CHECKS)/metrics/metrics.log"
	@$(call metrics_125_run,$(FINAL_DB),$(FINAL_DEF),$(CHECKS)/metrics,$(LAYOUT_SETTINGS)) \
	    > $(CHECKS)/metrics/metrics.log 2>&1; status=$$?; \
	    $(call metrics_125_keys,$(CHECKS)/metrics/metrics.log) | grep -E "^(ok|info|FAIL|PASS|metrics)"; \
	    if [ $$status -ne 0 ]; then tail -3 $(CHECKS)/metrics/metrics.log; exit 1; fi

# Floorplan and placed design, with the macros against revision A's
check-floorplan-125: $(GRADE_FLOORPLAN_DEF) $(PLACED_DEF)
	@mkdir -p $(CHECKS)/floorplan
	@failed=""; \
	for stage in floorplan place; do \
	    case $$stage in floorplan) def=$(GRADE_FLOORPLAN_DEF) ;; *) def=$(PLACED_DEF) ;; esac; \
	    log=$(CHECKS)/floorplan/$$stage.log; \
	    echo "check-floorplan-125: $$def, macros against $(GRADE_MACRO_REFERENCE), log in $$log"; \
	    CHECK_STAGE=$$stage CHECK_DEF=$$def CHECK_REFERENCE_DEF=$(GRADE_MACRO_REFERENCE) CHECK_KEY=check_floorplan_125 \
	        CHECK_UTILIZATION="$(GRADE_UTILIZATION)" \
	        $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1 || failed="$$failed $$stage"; \
	    grep -E "^(ok|info|FAIL)" $$log; \
	    grep -q "^check_floorplan: PASS" $$log || grep -q "^FAIL check_floorplan_125_$$stage" $$log \
	        || echo "FAIL check_floorplan_125_$$stage did not finish, see $$log"; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi
	@echo "PASS check_floorplan_125 floorplan and placed design, macros as in $(GRADE_MACRO_REFERENCE)"

# Shift through every chain of a netlist: $(1) netlist, $(2) work folder
scan_shift_125_run = mkdir -p $(2); SIM_FOUR_STATE="$(SIM_FOUR_STATE)" tclsh scripts/scan_shift_sim.tcl $(1) $(SCAN_CHAINS) $(2) \
    > $(2).log 2>&1; status=$$?; \
    grep -E "^(scan chain|PASS|FAIL)" $(2).log; \
    if [ $$status -eq 0 ] && grep -q "^PASS: scan shift through" $(2).log; then \
        echo "PASS scan_shift_125 $$(sed -n 's/^PASS: scan shift through //p' $(2).log)"; \
    else \
        reason=$$(sed -n 's/^FAIL: scan shift: //p' $(2).log | head -1); \
        echo "FAIL scan_shift_125 $${reason:-the shift ended with exit $$status$(grade_comma) see $(2).log}"; exit 1; \
    fi

scan-shift-125: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@echo "scan-shift-125: $(SCAN_NETLIST) with the chains of $(SCAN_CHAINS), log in $(CHECKS)/scan_shift_125.log"
	@$(call scan_shift_125_run,$(SCAN_NETLIST),$(CHECKS)/scan_shift_125)

# Stitched netlist against the RTL with the grade's defines
# make equiv redoes the proof only when its inputs change, and leaves the
# pass file only when the equivalence checker passed.
equiv-125:
	@mkdir -p $(CHECKS)
	@echo "equiv-125: $(EQUIV_NETLIST) against the RTL with the defines $(RTL_DEFINES), log in $(CHECKS)/equiv_125.log"
	@status=0; $(MAKE) --no-print-directory equiv > $(CHECKS)/equiv_125.log 2>&1 || status=$$?; \
	    grep -E "Verdict|^(PASS|FAIL)" $(CHECKS)/equiv_125.log; \
	    if [ $$status -ne 0 ] || [ ! -f $(BUILD)/equiv/pass ]; then \
	        echo "FAIL equiv_125 $(notdir $(EQUIV_NETLIST)) not proved equal to the RTL, see $(CHECKS)/equiv_125.log"; exit 1; \
	    elif grep -q "^PASS: equivalence" $(CHECKS)/equiv_125.log; then \
	        echo "PASS equiv_125 $(notdir $(EQUIV_NETLIST)) equals the RTL with the defines $(RTL_DEFINES)"; \
	    else \
	        echo "PASS equiv_125 $(notdir $(EQUIV_NETLIST)) equals the RTL with the defines $(RTL_DEFINES), proved $$(date -r $(BUILD)/equiv/pass '+%F %T') on the same inputs"; \
	    fi

# Run the grade's own checks, with one row of signoff/pending for each miss
own-checks-125:
	$(call own_checks_run,$(GRADE_OWN_CHECKS))

# See each check fail on a bad input
test-grade-checks: $(GRADE_TESTS)
	@echo "PASS: the grade's checks reject every bad input"

# Expect a failed run: $(1) test, $(2) log, $(3) command, $(4) patterns that
# must be in the log
define grade_expect_fail
	@echo "test: $(1)"
	@if $(3) > $(2) 2>&1; then cat $(2); echo "FAIL: $(1) passed"; exit 1; fi
	@grep -E "^FAIL" $(2) || true
	@for pattern in $(4); do grep -q -E "$$pattern" $(2) \
	    || { tail -5 $(2); echo "FAIL: $(1) failed, but not with $$pattern"; exit 1; }; done
endef

test-reset-sim-125: $(SYNTH_NETLIST)
	@mkdir -p $(GRADE_TEST_DIR)
	tclsh tests/cases/reset_sim/open_reset.tcl $(SYNTH_NETLIST) $(GRADE_TEST_DIR)/open_reset.v
	$(call grade_expect_fail,the reset simulation of the synthesized netlist with one reset pin tied off, \
	    $(GRADE_TEST_DIR)/reset_sim_open_reset.log, \
	    $(RESET_SIM) open_reset_125 $(GRADE_TEST_DIR)/open_reset.v $(GRADE_TEST_DIR)/reset_sim_open_reset, \
	    '^FAIL reset_sim_open_reset_125 unknown after reset: setpoint_valid')
	$(call grade_expect_fail,the reset simulation of the RTL with the design file's defines left out, \
	    $(GRADE_TEST_DIR)/reset_sim_no_defines.log, \
	    RTL_DEFINES= DESIGN_FILE=$(DESIGN_FILE) $(RESET_SIM) rtl_no_defines_125 rtl $(GRADE_TEST_DIR)/reset_sim_no_defines, \
	    "^FAIL reset_sim_rtl_no_defines_125 RTL_DEFINES gives ''$(grade_comma) $(notdir $(DESIGN_FILE)) gives '$(RTL_DEFINES)'")
	@echo "PASS: the reset simulation rejects a flop out of reset and a run without the grade's defines"

test-metrics-125: $(FINAL_DB) $(FINAL_DEF)
	@mkdir -p $(GRADE_TEST_DIR)
	@echo "test: spoiling $(FINAL_DB), $(GRADE_LATE_SRAM) clocked from a leaf of the tree"
	GOOD_DB=$(FINAL_DB) BAD_DB=$(GRADE_TEST_DIR)/late_sram.odb BAD_DEF=$(GRADE_TEST_DIR)/late_sram.def SPOIL_SRAM=$(GRADE_LATE_SRAM) \
	    $(PNR_RUN) tests/cases/layout_metrics_125/late_sram.tcl > $(GRADE_TEST_DIR)/late_sram.log 2>&1 \
	    || { tail -5 $(GRADE_TEST_DIR)/late_sram.log; exit 1; }
	{ cat $(LAYOUT_SETTINGS); echo "set clock_skew_target 0.01"; } > $(GRADE_TEST_DIR)/tight_skew.tcl
	$(call grade_expect_fail,the layout metrics on the late SRAM with a clk skew limit of 0.01 ns, \
	    $(GRADE_TEST_DIR)/metrics_late_sram.log, \
	    $(call metrics_125_run,$(GRADE_TEST_DIR)/late_sram.odb,$(GRADE_TEST_DIR)/late_sram.def,$(GRADE_TEST_DIR)/metrics,$(GRADE_TEST_DIR)/tight_skew.tcl), \
	    '^FAIL metrics_sram_clock_advance_slow_$(GRADE_LATE_SRAM_KEY) .* ns ahead of its [0-9]+ registers \([0-9.]+ to [0-9.]+ ns for $(GRADE_LATE_SRAM_MASTER)\)$$' \
	    '^FAIL metrics_clock_clk_slow .* skew [0-9.]+ ns \(at most 0.01 ns\)$$' '^metrics: [0-9]+ misses in')
	@if grep -q "^FAIL metrics could not run" $(GRADE_TEST_DIR)/metrics_late_sram.log; then \
	    echo "FAIL: the layout metrics could not run on the spoiled layout"; exit 1; fi
	$(call grade_expect_fail,the layout metrics with settings that cannot be read, \
	    $(GRADE_TEST_DIR)/metrics_no_settings.log, \
	    $(call metrics_125_run,$(FINAL_DB),$(FINAL_DEF),$(GRADE_TEST_DIR)/metrics_no_settings,$(GRADE_TEST_DIR)/missing.tcl), \
	    '^FAIL metrics could not run: cannot read $(GRADE_TEST_DIR)/missing.tcl$$')
	@echo "PASS: the layout metrics reject a late SRAM, a wide clk skew and missing settings"

# Build the tree on a second placement
# The grade's RTL as it was before the sequencer's cycle count started at 2
# places the cells differently, which is how the released tree came to miss
# its targets. The tree stage judges itself there, and stops on a miss.
SECOND_PLACEMENT_DIR = $(BUILD)/second_placement
SECOND_PLACEMENT_RTL = $(SECOND_PLACEMENT_DIR)/rtl/fofb_sequencer.sv

tree-second-placement-125:
	@mkdir -p $(dir $(SECOND_PLACEMENT_RTL))
	@test "$$(grep -c "cycle_count <= 32'd2;" rtl/fofb_sequencer.sv)" = 1 \
	    || { echo "FAIL: tree_second_placement_125 finds no single start value of 2 in rtl/fofb_sequencer.sv"; exit 1; }
	sed "s/cycle_count <= 32'd2;/cycle_count <= 32'd1;/" rtl/fofb_sequencer.sv > $(SECOND_PLACEMENT_RTL)
	@$(MAKE) --no-print-directory BUILD=$(SECOND_PLACEMENT_DIR) \
	    RTL_FILES="$(patsubst rtl/fofb_sequencer.sv,$(SECOND_PLACEMENT_RTL),$(RTL_FILES))" cts \
	    || { echo "FAIL tree_second_placement_125 the tree stage missed, see $(SECOND_PLACEMENT_DIR)/pnr/cts.log"; exit 1; }
	@cat $(SECOND_PLACEMENT_DIR)/pnr/reports/clock_branch.rpt
	@echo "PASS tree_second_placement_125"

# See the tree stage stop when the builder's skew is over a figure set too low
test-tree-stop-125: $(LAYOUT_DIR)/chains.odb
	@mkdir -p $(GRADE_TEST_DIR)/tree_stop
	ln -sf $(abspath $(LAYOUT_DIR)/chains.odb) $(GRADE_TEST_DIR)/tree_stop/chains.odb
	{ cat $(LAYOUT_SETTINGS); echo "set builder_skew_limit 0.05"; } > $(GRADE_TEST_DIR)/tree_stop/settings.tcl
	$(call grade_expect_fail,the tree stage with the builder's skew figure set to 0.05 ns, \
	    $(GRADE_TEST_DIR)/tree_stop/cts.log, \
	    LAYOUT_DIR=$(GRADE_TEST_DIR)/tree_stop LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
	    LAYOUT_SETTINGS=$(GRADE_TEST_DIR)/tree_stop/settings.tcl LAYOUT_REFERENCE=$(LAYOUT_REFERENCE) $(PNR_RUN) flow/cts.tcl, \
	    "cts: the builder's register skew of 0\.[0-9]+ ns is over the stated 0\.050 ns")
	@test ! -e $(GRADE_TEST_DIR)/tree_stop/cts.odb || { echo "FAIL: the stopped tree stage saved its database"; exit 1; }
	@echo "PASS: the tree stage stops on a builder's skew over its stated figure"

test-floorplan-125: $(PLACED_DEF)
	@mkdir -p $(GRADE_TEST_DIR)
	tclsh tests/cases/check_floorplan_125/move_macro.tcl $(PLACED_DEF) $(GRADE_TEST_DIR)/moved_macro.def \
	    $(GRADE_MOVED_MACRO) $(GRADE_MOVED_MICRONS)
	$(call grade_expect_fail,the floorplan check on the placed design with $(GRADE_MOVED_MACRO) moved, \
	    $(GRADE_TEST_DIR)/floorplan_moved_macro.log, \
	    CHECK_STAGE=place CHECK_DEF=$(GRADE_TEST_DIR)/moved_macro.def CHECK_REFERENCE_DEF=$(GRADE_MACRO_REFERENCE) \
	        CHECK_KEY=check_floorplan_125 $(PNR_RUN) scripts/check_floorplan.tcl, \
	    '^FAIL check_floorplan_125_place_macros $(GRADE_MOVED_MACRO) at \(.*\) R90$(grade_comma) $(GRADE_MACRO_REFERENCE) has \(.*\) R90$$')
	@if grep -E "^FAIL (check_floorplan_125_place |check could not run)" $(GRADE_TEST_DIR)/floorplan_moved_macro.log; then \
	    echo "FAIL: the floorplan check failed on more than the moved macro"; exit 1; fi
	@echo "PASS: the floorplan check rejects a moved macro"

test-scan-shift-125: $(LAYOUT_DIR)/chains.v $(SCAN_CHAINS)
	@mkdir -p $(GRADE_TEST_DIR)
	tclsh tests/cases/scan_shift/break_chain.tcl $(LAYOUT_DIR)/chains.v $(SCAN_CHAINS) $(GRADE_TEST_DIR)/broken_chain.v
	@echo "test: the scan shift on the stitched netlist with chain 3 cut"
	@if ( $(call scan_shift_125_run,$(GRADE_TEST_DIR)/broken_chain.v,$(GRADE_TEST_DIR)/broken_shift) ) \
	    > $(GRADE_TEST_DIR)/scan_shift_broken.log 2>&1; then \
	    cat $(GRADE_TEST_DIR)/scan_shift_broken.log; echo "FAIL: the scan shift passed a broken chain"; exit 1; fi
	@grep -E "^(scan chain 3|FAIL)" $(GRADE_TEST_DIR)/scan_shift_broken.log
	@grep -q -E "^scan chain 3: [0-9]+ flops$(grade_comma) [0-9]+ bits compared$(grade_comma) [1-9]" $(GRADE_TEST_DIR)/scan_shift_broken.log \
	    && grep -q "^FAIL scan_shift_125 a chain did not shift" $(GRADE_TEST_DIR)/scan_shift_broken.log \
	    || { tail -5 $(GRADE_TEST_DIR)/scan_shift_broken.log; echo "FAIL: the scan shift failed for another reason"; exit 1; }
	@echo "PASS: the scan shift rejects a broken chain"

# Rows of the grade's misses, with revision A's and B's rows kept apart
test-pending-125:
	@rm -rf $(GRADE_TEST_DIR)/own && mkdir -p $(GRADE_TEST_DIR)/own
	@echo "test: pending rows of the grade's checks beside revision A's"
	@grep -q 'OWN_CHECK_NAMES=.*$$(GRADE_OWN_CHECKS)' Makefile \
	    || { echo "FAIL: the own checks do not pass GRADE_OWN_CHECKS in OWN_CHECK_NAMES"; exit 1; }
	@printf "%s\n" "metrics_sram_clock_advance_slow_coef_memory_1  0.502 ns. Cause kept." \
	    "metrics_revb_sram_clock_advance_slow_coef_memory_1  0.502 ns. Cause kept." > $(GRADE_TEST_DIR)/own/pending
	@printf "%s\n" "FAIL metrics_125_sram_clock_advance_slow_state_arbiter late" > $(GRADE_TEST_DIR)/own/metrics-125.log
	@printf "%s\n" "FAIL reset_sim_rtl_125 unknown after reset: setpoint_valid" > $(GRADE_TEST_DIR)/own/reset-sim-rtl-125.log
	@printf "%s\n" "FAIL metrics_sram_clock_advance_slow_coef_memory_1 0.502 ns" > $(GRADE_TEST_DIR)/own/metrics.log
	@printf "%s\n" "PASS reset_sim_rtl every control output known" > $(GRADE_TEST_DIR)/own/reset-sim-rtl.log
	OWN_CHECK_NAMES="$(OWN_CHECKS) $(REVB_OWN_CHECKS_ALL) $(GRADE_OWN_CHECKS)" tclsh scripts/pending_rows.tcl \
	    $(GRADE_TEST_DIR)/own/pending $(GRADE_TEST_DIR)/own/metrics-125.log $(GRADE_TEST_DIR)/own/reset-sim-rtl-125.log
	OWN_CHECK_NAMES="$(OWN_CHECKS) $(REVB_OWN_CHECKS_ALL) $(GRADE_OWN_CHECKS)" tclsh scripts/pending_rows.tcl \
	    $(GRADE_TEST_DIR)/own/pending $(GRADE_TEST_DIR)/own/metrics.log $(GRADE_TEST_DIR)/own/reset-sim-rtl.log
	@for key in metrics_sram_clock_advance_slow_coef_memory_1 metrics_revb_sram_clock_advance_slow_coef_memory_1 \
	    metrics_125_sram_clock_advance_slow_state_arbiter reset_sim_rtl_125; do \
	    grep -q "^$$key  " $(GRADE_TEST_DIR)/own/pending || { cat $(GRADE_TEST_DIR)/own/pending; echo "FAIL: no pending row $$key"; exit 1; }; done
	@echo "PASS: revision A's own checks keep the grade's rows, and the grade's keep revision A's"

else
$(GRADE_OWN_CHECKS) $(GRADE_TESTS) own-checks-125 test-grade-checks:
	@echo "FAIL: $@ runs on the 125 MHz grade, so call it with VARIANT=125"; exit 1
endif
