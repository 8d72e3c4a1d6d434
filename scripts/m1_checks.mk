# Own checks of metal revision 1

M1_OWN_CHECKS := bench-m1-netlists check-masks-m1 check-spares-m1 check-revision-bits-m1 scan-shift-m1 metrics-m1
M1_TESTS := test-m1-bench-base test-bench-m1-netlists test-masks-m1 test-spares-m1
M1_CONFIG := signoff/$(TOP)_125_m1.toml
M1_SIGNOFF_OUT ?= build/m1/signoff
M1_CHECKS := build/m1/checks

.PHONY: $(M1_OWN_CHECKS) $(M1_TESTS) own-checks-m1 test-m1-checks signoff-m1

# Spares of the grade on metal revision 1's DEF
# The spares that the change took into use are read from the ECO's table, and
# every other spare must stand as the grade has it.
M1_SPARES_USED := $(M1_ECO_DIR)/spares.tsv
m1_spares_run = CHECK_DEF=$(1) CHECK_STAGE=m1 CHECK_SETTINGS=flow/grade_125.tcl CHECK_USED=$(2) \
    CHECK_CLUSTERS="$(SPARES_CLUSTERS_M1)" CHECK_AREA="$(SPARES_AREA_M1)" CHECK_REACH=$(SPARES_REACH_M1) \
    $(PNR_RUN) scripts/check_spares.tcl > $(3) 2>&1
SPARES_CLUSTERS_M1 := 50 70
SPARES_AREA_M1 := 1.5 3.0
SPARES_REACH_M1 := 190

check-spares-m1: $(M1_DEF) $(M1_SPARES_USED)
	@mkdir -p $(M1_CHECKS)/spares
	@echo "check-spares-m1: $(M1_DEF) with the spares in use from $(M1_SPARES_USED), log in $(M1_CHECKS)/spares/m1.log"
	@$(call m1_spares_run,$(M1_DEF),$(M1_SPARES_USED),$(M1_CHECKS)/spares/m1.log); status=$$?; \
	    grep -E "^(PASS|FAIL|info)" $(M1_CHECKS)/spares/m1.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^check_spares: PASS" $(M1_CHECKS)/spares/m1.log; then \
	        grep -q "^FAIL check_spares_m1" $(M1_CHECKS)/spares/m1.log \
	            || echo "FAIL check_spares_m1 did not finish, see $(M1_CHECKS)/spares/m1.log"; exit 1; fi
	@echo "PASS check_spares_m1 on $(M1_DEF)"

# See the check fail when a used spare is left out of the table
test-spares-m1: $(M1_DEF) $(M1_SPARES_USED)
	@mkdir -p $(M1_CHECKS)/spares/test
	@echo "test: spare check on $(M1_DEF) with the first used spare left out of the table"
	@sed 2d $(M1_SPARES_USED) > $(M1_CHECKS)/spares/test/used.tsv
	@if $(call m1_spares_run,$(M1_DEF),$(M1_CHECKS)/spares/test/used.tsv,$(M1_CHECKS)/spares/test/m1.log); then \
	    cat $(M1_CHECKS)/spares/test/m1.log; echo "FAIL: the spare check passed a spare in use that the table leaves out"; exit 1; fi
	@grep -E "^FAIL" $(M1_CHECKS)/spares/test/m1.log
	@grep -q "^FAIL check_spares_m1_\(inputs\|outputs\) .*$$(sed -n '2s/\t.*//p' $(M1_SPARES_USED))" $(M1_CHECKS)/spares/test/m1.log \
	    || { echo "FAIL: the spare check failed for another reason"; exit 1; }
	@echo "PASS: the spare check rejects a spare in use that the table leaves out"

# Revision bits of metal revision 1, bit 1 now on its tie-high cell
check-revision-bits-m1: $(SYNTH_NETLIST) $(M1_NETLIST)
	@mkdir -p $(M1_CHECKS)/revision_bits
	@failed=""; \
	for netlist in $(SYNTH_NETLIST) $(M1_NETLIST); do \
	    log=$(M1_CHECKS)/revision_bits/$$(basename $$(dirname $$netlist))_$$(basename $$netlist .v).log; \
	    python3 scripts/check_revision_bits.py --key check_revision_bits_m1 --value 0x3 \
	        $(addprefix --liberty ,$(REVISION_BITS_LIBERTY_ALL)) $$netlist > $$log 2>&1 || failed="$$failed $$netlist"; \
	    grep -E "^(PASS|FAIL)" $$log || { echo "FAIL check_revision_bits_m1 could not run on $$netlist"; failed="$$failed $$netlist"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check_revision_bits_m1 in$$failed"; exit 1; fi
REVISION_BITS_LIBERTY_ALL = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

# The grade's layout metrics on metal revision 1
metrics-m1: $(M1_DB) $(M1_DEF)
	@mkdir -p $(M1_CHECKS)/metrics
	@echo "metrics: $(M1_DB) and $(M1_DEF) with the limits of flow/grade_125.tcl, log in $(M1_CHECKS)/metrics/metrics.log"
	@METRICS_DB=$(M1_DB) METRICS_DEF=$(M1_DEF) METRICS_SDC=$(M1_FUNC_SDC) METRICS_DIR=$(M1_CHECKS)/metrics \
	    METRICS_SETTINGS=flow/grade_125.tcl LAYOUT_REFERENCE=build/pnr/floorplan.def PNR_RUN="$(PNR_RUN)" \
	    bash scripts/layout_metrics.sh > $(M1_CHECKS)/metrics/metrics.log 2>&1; status=$$?; \
	    sed -e 's/^\(PASS\|FAIL\|ok  \|info\) metrics\([ _]\)/\1 metrics_m1\2/' $(M1_CHECKS)/metrics/metrics.log \
	        | grep -E "^(ok|info|FAIL|PASS|metrics)"; \
	    if [ $$status -ne 0 ]; then tail -3 $(M1_CHECKS)/metrics/metrics.log; exit 1; fi

# Run the own checks, with one row of signoff/pending for each miss
own-checks-m1:
	$(call own_checks_run,$(M1_OWN_CHECKS))

# See each check fail on a bad input
test-m1-checks: $(M1_TESTS)
	@echo "PASS: metal revision 1's checks reject every bad input"

# Build metal revision 1, shift its chains, sign it off and run its own checks
signoff-m1: $(M1_GDS) m1-synth
	@failed=""; \
	signoff run -j 4 $(M1_CONFIG) --out $(M1_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed signoff-m1"; \
	$(MAKE) --no-print-directory VARIANT=m1 own-checks-m1 || failed="$$failed own-checks-m1"; \
	$(MAKE) --no-print-directory VARIANT=m1 test-m1-checks || failed="$$failed test-m1-checks"; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi
	@echo "PASS: $(M1_CONFIG) signed off, own checks and their tests pass"
