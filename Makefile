# fofb_engine build

TOP := fofb_engine
BUILD := build
CONFIG := signoff/$(TOP).toml
DESIGN_FILE := design.json
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
LAYOUT_SETTINGS :=

# Speed grade at 125 MHz
# 'make VARIANT=125 TARGET' runs a target on the grade, with its own design
# file, constraints, configuration and layout settings, in its own build folder.
VARIANT ?=
ifeq ($(VARIANT),125)
BUILD := build/grade_125
CONFIG := signoff/$(TOP)_125.toml
DESIGN_FILE := design_125.json
FUNC_SDC := constraints/$(TOP)_125_func.sdc
SHIFT_SDC := constraints/$(TOP)_125_shift.sdc
LAYOUT_SETTINGS := flow/grade_125.tcl
else ifeq ($(VARIANT),revc)
# Revision C: the patched copies of the RTL, testbench and model, with
# revision B's constraints and hresetn timed as an AHB input, in revision C's
# own build folder
BUILD := build/revc
CONFIG := signoff/$(TOP)_revc.toml
DESIGN_FILE := design_revc.json
FUNC_SDC := constraints/$(TOP)_revc_func.sdc
SHIFT_SDC := constraints/$(TOP)_revb_shift.sdc
VARIANT_SOURCES := build/revc/src/applied
else ifeq ($(VARIANT),m1)
# Metal revision 1 of the grade: the patched copies of the grade's RTL,
# testbench and model, with the grade's constraints and hresetn timed as an
# AHB input, in its own build folder
BUILD := build/m1
CONFIG := signoff/$(TOP)_125_m1.toml
DESIGN_FILE := design_125_m1.json
FUNC_SDC := constraints/$(TOP)_125_m1_func.sdc
SHIFT_SDC := constraints/$(TOP)_125_shift.sdc
VARIANT_SOURCES := build/m1/src/applied
else ifneq ($(VARIANT),)
$(error VARIANT=$(VARIANT) is not a variant of this design; use 125, m1, revc or leave it empty)
endif
VARIANT_SOURCES ?=

# RTL files and defines in the order that the design file gives them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines") or []))' 2>/dev/null)
export RTL_DEFINES

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
STAMPS ?= $(BUILD)/stamps

# Layout defaults, which flow/layout.mk may set
PLACED_DEF ?= $(BUILD)/layout/$(TOP)_placed.def
PLACED_NETLIST ?= $(BUILD)/layout/$(TOP)_placed.v
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
FINAL_DB ?= $(LAYOUT_DIR)/final.odb

.DELETE_ON_ERROR:
.PHONY: all synth synth-units floorplan place check-placed equiv equiv-synth \
        early early-synth bench mutants coverage test-checks test-placed-check test-equiv-check \
        test-synth-check reset-sim reset-sim-rtl reset-sim-synth reset-sim-final test-reset-sim \
        metrics test-metrics own-checks ci ci-steps versions clean FORCE

all: synth

include tools/tools.mk
-include flow/layout.mk
include flow/handoff.mk
include eco/eco.mk
include eco/revc.mk
include scripts/revb_checks.mk
include scripts/revc_checks.mk
include tests/survivors/survivors.mk
include scripts/grade_checks.mk
include scripts/grade_bench.mk
include scripts/power.mk
include scripts/revision_bits.mk
include scripts/spares.mk
include eco/m1.mk
include scripts/m1_bench.mk
include scripts/errata_bench.mk
include eco/m1_eco.mk
include scripts/m1_checks.mk

# Rewrite a stamp only when the content of its inputs changes, so that a stage
# that depends on it is redone after an edit and not after a touch or a checkout
define content_stamp
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "FAIL: $(@F) has no input files"; exit 1; }
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $(@F)"; fi
endef

FORCE:

# Synthesis
synth: $(SYNTH_NETLIST)

# Keep the defines in a file, so that a change of them redoes synthesis
$(STAMPS)/defines.txt: FORCE
	@mkdir -p $(@D)
	@echo "defines: $(RTL_DEFINES)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMPS)/synth.sha256: $(STAMPS)/defines.txt $(VARIANT_SOURCES) FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(STAMPS)/defines.txt)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@test -n "$(RTL_FILES)" || { echo "FAIL: no RTL files, since $(DESIGN_FILE) lists none"; exit 1; }
	$(call synth_run,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES))

synth-units: $(SYNTH_DIR)/units/$(TOP).v
	python3 scripts/unit_cells.py $< > $(SYNTH_DIR)/units/units.rst
	cat $(SYNTH_DIR)/units/units.rst

$(SYNTH_DIR)/units/$(TOP).v: $(STAMPS)/synth.sha256
	$(call synth_run,$(SYNTH_DIR)/units,$(FUNC_SDC),$(RTL_FILES),--units)

# Floorplan and placement come from flow/layout.mk
ifeq ($(wildcard flow/layout.mk),)
floorplan place:
	@echo "FAIL: flow/layout.mk is missing, so there is no $@ step"; exit 1
endif

# Placed design against its constraints, macros and supplies
check-placed: $(PLACED_DEF)
	@mkdir -p $(BUILD)/check_placed
	CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(FUNC_SDC) $(PNR_RUN) scripts/check_placed.tcl > $(BUILD)/check_placed/func.log 2>&1 \
	    || { grep -E "^(FAIL|check|Error)" $(BUILD)/check_placed/func.log; exit 1; }
	CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(SHIFT_SDC) $(PNR_RUN) scripts/check_placed.tcl > $(BUILD)/check_placed/shift.log 2>&1 \
	    || { grep -E "^(FAIL|check|Error)" $(BUILD)/check_placed/shift.log; exit 1; }
	@grep -h -E "^(PASS|check)" $(BUILD)/check_placed/func.log $(BUILD)/check_placed/shift.log

# Equivalence of the last netlist of the flow with the RTL
# The stitched netlist is the last one of the flow through global placement
EQUIV_NETLIST ?= $(LAYOUT_DIR)/chains.v

equiv: $(BUILD)/equiv/pass

$(STAMPS)/equiv.sha256: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(STAMPS)/defines.txt FORCE
	$(call content_stamp,$(EQUIV_NETLIST) $(RTL_FILES) tools/equiv.sh $(STAMPS)/defines.txt)

$(BUILD)/equiv/pass: $(STAMPS)/equiv.sha256
	@rm -f $@
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(BUILD)/equiv $(SYNTH_DIR)/stages $(RTL_FILES)
	@touch $@

equiv-synth: $(BUILD)/equiv_synth/pass

$(STAMPS)/equiv_synth.sha256: $(SYNTH_NETLIST) $(STAMPS)/defines.txt $(VARIANT_SOURCES) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.sh $(STAMPS)/defines.txt)

$(BUILD)/equiv_synth/pass: $(STAMPS)/equiv_synth.sha256
	@rm -f $@
	$(EQUIV_RUN) $(SYNTH_NETLIST) $(BUILD)/equiv_synth $(SYNTH_DIR)/stages $(RTL_FILES)
	@touch $@

# Sign-off runs
early: $(PLACED_DEF)
	signoff run -j 4 $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

early-synth: $(SYNTH_NETLIST)
	signoff run -j 4 $(CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

bench: $(VARIANT_SOURCES)
	signoff run -j 4 $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants: $(VARIANT_SOURCES)
	signoff run -j 4 $(CONFIG) --only lock,design,mutants --out $(BUILD)/signoff_mutants

coverage: $(VARIANT_SOURCES)
	signoff run -j 4 $(CONFIG) --only lock,design,coverage --out $(BUILD)/signoff_coverage

# Own checks of what sign-off does not measure
CHECKS := $(BUILD)/checks
RESET_SIM = SIM_FOUR_STATE="$(SIM_FOUR_STATE)" tclsh scripts/reset_sim.tcl

reset-sim: reset-sim-rtl reset-sim-synth

reset-sim-rtl:
	$(RESET_SIM) rtl rtl $(CHECKS)/reset_sim/rtl

reset-sim-synth: $(SYNTH_NETLIST)
	$(RESET_SIM) synth $(SYNTH_NETLIST) $(CHECKS)/reset_sim/synth

reset-sim-final: $(FINAL_NETLIST)
	$(RESET_SIM) final $(FINAL_NETLIST) $(CHECKS)/reset_sim/final

metrics: $(FINAL_DB) $(FINAL_DEF)
	@mkdir -p $(CHECKS)/metrics
	@echo "metrics: $(FINAL_DB) and $(FINAL_DEF), log in $(CHECKS)/metrics/metrics.log"
	@METRICS_DB=$(FINAL_DB) METRICS_DEF=$(FINAL_DEF) METRICS_SDC=$(FUNC_SDC) METRICS_DIR=$(CHECKS)/metrics \
	    PNR_RUN="$(PNR_RUN)" bash scripts/layout_metrics.sh > $(CHECKS)/metrics/metrics.log 2>&1; status=$$?; \
	    grep -E "^(ok|info|FAIL|PASS|metrics)" $(CHECKS)/metrics/metrics.log; \
	    if [ $$status -ne 0 ]; then tail -3 $(CHECKS)/metrics/metrics.log; exit 1; fi

# Run the own checks, and keep one row of signoff/pending for each miss and
# none for a check that passes: $(1) checks
define own_checks_run
	@mkdir -p $(CHECKS)/own
	@failed=""; \
	for check in $(1); do \
	    echo "own check: $$check"; \
	    $(MAKE) --no-print-directory $$check > $(CHECKS)/own/$$check.log 2>&1 || failed="$$failed $$check"; \
	    grep -E "^(ok|FAIL|PASS|info metrics_|reset sim|metrics)" $(CHECKS)/own/$$check.log || tail -5 $(CHECKS)/own/$$check.log; \
	done; \
	OWN_CHECK_NAMES="$(OWN_CHECKS) $(REVB_OWN_CHECKS_ALL) $(GRADE_OWN_CHECKS) $(REVC_OWN_CHECKS_ALL) $(M1_OWN_CHECKS)" tclsh scripts/pending_rows.tcl signoff/pending \
	    $(foreach check,$(1),$(CHECKS)/own/$(check).log) \
	    || failed="$$failed pending"; \
	if [ -n "$$failed" ]; then echo "FAIL: own checks$$failed"; exit 1; fi
	@echo "PASS: own checks $(1)"
endef

OWN_CHECKS := reset-sim-rtl reset-sim-synth reset-sim-final metrics power-trace

own-checks:
	$(call own_checks_run,$(OWN_CHECKS))

# Own checks, each on a bad input that it must reject
TESTS := $(BUILD)/tests

test-checks: test-placed-check test-equiv-check test-synth-check test-scan-shift test-reset-sim

test-placed-check:
	@mkdir -p $(TESTS)
	@echo "test: placed check on tests/cases/placed_check"
	CHECK_DEF=$(TESTS)/broken.def $(PNR_RUN) tests/cases/placed_check/make_def.tcl > $(TESTS)/make_def.log 2>&1
	@if CHECK_DEF=$(TESTS)/broken.def CHECK_SDC=tests/cases/placed_check/broken.sdc \
	    $(PNR_RUN) scripts/check_placed.tcl > $(TESTS)/placed_check.log 2>&1; then \
	    echo "FAIL: the placed check passed a broken placement"; exit 1; fi
	@for finding in "matches nothing" "unconstrained endpoints" "not fixed" "outside the core" "routing blockage" "is on no net"; do \
	    grep -q "$$finding" $(TESTS)/placed_check.log || { echo "FAIL: the placed check missed '$$finding'"; exit 1; }; done
	@echo "PASS: the placed check rejects tests/cases/placed_check"

test-equiv-check: $(SYNTH_NETLIST)
	@mkdir -p $(TESTS)
	@echo "test: equivalence on the synthesized netlist with the data of hresp inverted"
	python3 tests/cases/equiv_check/invert_register.py $(SYNTH_NETLIST) $(TESTS)/inverted.v 'u_ahb_slave.hresp$$'
	@if $(EQUIV_RUN) $(TESTS)/inverted.v $(TESTS)/equiv $(SYNTH_DIR)/stages $(RTL_FILES) > $(TESTS)/equiv.log 2>&1; then \
	    echo "FAIL: equivalence passed a changed netlist"; exit 1; fi
	@grep "FAIL: equivalence (exit 1)" $(TESTS)/equiv.log \
	    || { tail -5 $(TESTS)/equiv.log; echo "FAIL: equivalence gave no difference"; exit 1; }
	@echo "PASS: equivalence rejects a changed register"

test-synth-check:
	@mkdir -p $(TESTS)
	@echo "test: synthesis with a constraint that names a missing register"
	cat $(FUNC_SDC) tests/cases/synth_check/unmatched.sdc > $(TESTS)/unmatched.sdc
	@if $(MAKE) --no-print-directory SYNTH_DIR=$(TESTS)/synth STAMPS=$(TESTS)/stamps FUNC_SDC=$(TESTS)/unmatched.sdc synth \
	    > $(TESTS)/synth_check.log 2>&1; then echo "FAIL: synthesis passed an unmatched constraint"; exit 1; fi
	@grep "could not apply every constraint line" $(TESTS)/synth_check.log \
	    || { tail -5 $(TESTS)/synth_check.log; echo "FAIL: synthesis failed for another reason"; exit 1; }
	@echo "PASS: synthesis rejects an unmatched constraint"

test-reset-sim: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS)/tests
	@echo "test: reset simulation on the synthesized netlist with one reset pin tied off"
	tclsh tests/cases/reset_sim/open_reset.tcl $(SYNTH_NETLIST) $(CHECKS)/tests/open_reset.v
	@if $(RESET_SIM) open_reset $(CHECKS)/tests/open_reset.v $(CHECKS)/tests/reset_sim > $(CHECKS)/tests/reset_sim.log 2>&1; then \
	    cat $(CHECKS)/tests/reset_sim.log; echo "FAIL: the reset simulation passed a flop out of reset"; exit 1; fi
	@grep "^FAIL reset_sim_open_reset unknown after reset: setpoint_valid" $(CHECKS)/tests/reset_sim.log \
	    || { tail -5 $(CHECKS)/tests/reset_sim.log; echo "FAIL: the reset simulation failed for another reason"; exit 1; }
	@echo "PASS: the reset simulation rejects a flop out of reset"

test-metrics: $(FINAL_DB)
	@mkdir -p $(CHECKS)/tests
	@echo "test: layout metrics on a routed copy with extra hold cells and late SRAM clocks"
	GOOD_DB=$(FINAL_DB) BAD_DB=$(CHECKS)/tests/spoiled.odb BAD_DEF=$(CHECKS)/tests/spoiled.def \
	    $(PNR_RUN) tests/cases/layout_metrics/spoil.tcl > $(CHECKS)/tests/spoil.log 2>&1 || { tail -5 $(CHECKS)/tests/spoil.log; exit 1; }
	@if METRICS_DB=$(CHECKS)/tests/spoiled.odb METRICS_DEF=$(CHECKS)/tests/spoiled.def METRICS_SDC=$(FUNC_SDC) \
	    METRICS_DIR=$(CHECKS)/tests/metrics PNR_RUN="$(PNR_RUN)" bash scripts/layout_metrics.sh > $(CHECKS)/tests/metrics.log 2>&1; then \
	    echo "FAIL: the layout metrics passed a spoiled layout"; exit 1; fi
	@grep -E "^(FAIL|metrics: .* took)" $(CHECKS)/tests/metrics.log
	@if grep -q "^FAIL metrics could not run" $(CHECKS)/tests/metrics.log; then \
	    echo "FAIL: the layout metrics could not run on the spoiled layout"; exit 1; fi
	@for key in metrics_hold_buffer_share metrics_sram_clock_advance_slow \
	    $(foreach sram,coef_memory_0 coef_memory_1 coef_memory_2 coef_memory_3 coef_memory_4 coef_memory_5 orbit_arbiter state_arbiter,metrics_sram_clock_advance_slow_$(sram)); do \
	    grep -q "^FAIL $$key " $(CHECKS)/tests/metrics.log || { echo "FAIL: the layout metrics missed $$key"; exit 1; }; done
	@echo "PASS: the layout metrics reject a spoiled layout"

# Continuous integration, each step timed. Every step runs, so that one
# failure does not hide the others, and the run fails at the end.
CI_STEPS := bench mutants prove-survivors test-prove-survivors coverage synth place check-placed equiv early check-floorplan check-floorplan-bad test-checks
ifeq ($(VARIANT),125)
CI_STEPS := bench mutants coverage synth place check-placed equiv early test-tree-stop-125 test-bench-queue-125 test-survivor-4-125 \
    test-revision-bits test-spares test-masks-m1 prove-survivors-125 test-prove-survivors-125
endif
ifeq ($(VARIANT),m1)
CI_STEPS := bench mutants prove-survivors-m1 test-prove-survivors-m1 synth equiv-synth test-m1-bench-base test-errata-bench-m1
endif
ifeq ($(VARIANT),revc)
CI_STEPS := bench mutants prove-survivors-revc test-prove-survivors-revc coverage synth equiv-synth test-errata-bench-revc
endif
CI_LOGS := $(BUILD)/ci

ci-steps:
	@failed=""; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    echo "ci: $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	    echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: ci steps$$failed"; exit 1; fi
	@echo "PASS: ci steps of $(CONFIG)"

# Run revision A's steps, the grade's, revision C's and metal revision 1's
# side by side, once revision A's floorplan, which the grade's reads, is built
ci:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory floorplan
	@$(MAKE) --no-print-directory ci-steps > $(CI_LOGS)/revision_a.log 2>&1 & revision_a=$$!; \
	$(MAKE) --no-print-directory VARIANT=125 ci-steps > $(CI_LOGS)/grade_125.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory VARIANT=revc ci-steps > $(CI_LOGS)/revision_c.log 2>&1 & revision_c=$$!; \
	$(MAKE) --no-print-directory VARIANT=m1 ci-steps > $(CI_LOGS)/metal_revision_1.log 2>&1 & metal_revision_1=$$!; \
	failed=""; \
	wait $$revision_a || failed="$$failed revision_a"; \
	wait $$grade || failed="$$failed grade_125"; \
	wait $$revision_c || failed="$$failed revision_c"; \
	wait $$metal_revision_1 || failed="$$failed metal_revision_1"; \
	for log in $(CI_LOGS)/revision_a.log $(CI_LOGS)/grade_125.log $(CI_LOGS)/revision_c.log $(CI_LOGS)/metal_revision_1.log; do \
	    echo "ci: $$log"; cat $$log; done; \
	if [ -n "$$failed" ]; then echo "FAIL: ci of$$failed"; exit 1; fi
	@echo "PASS: ci"

versions:
	@$(tool_versions)

clean:
	rm -rf $(SYNTH_DIR) $(STAMPS) $(BUILD)/check_placed $(BUILD)/tests $(BUILD)/equiv $(BUILD)/equiv_synth $(BUILD)/signoff_early $(BUILD)/signoff_early_synth $(BUILD)/signoff_bench $(BUILD)/signoff_mutants \
	    $(BUILD)/signoff_coverage $(BUILD)/survivors $(CHECKS)
