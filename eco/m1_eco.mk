# Metal revision 1: the metal-only change on the grade's routed database

M1_DIR := build/m1
M1_ECO_DIR := $(M1_DIR)/eco
M1_STAMP := $(M1_DIR)/stamps/m1_eco.sha256
M1_DB := $(M1_DIR)/final.odb
M1_DEF := $(M1_DIR)/final.def
M1_NETLIST := $(M1_DIR)/final.v
M1_GDS := $(M1_DIR)/final.gds
M1_CHAINS := $(M1_DIR)/scan_chains.tsv
M1_SUMMARY := $(M1_ECO_DIR)/summary.txt
M1_MASKS_LOG := $(M1_ECO_DIR)/masks.log

# Start: the grade's routed database, with its DEF, GDS and chains
M1_START_DIR ?= build/grade_125/pnr
M1_START_DB = $(M1_START_DIR)/final.odb
M1_START_DEF = $(M1_START_DIR)/final.def
M1_START_GDS = $(M1_START_DIR)/final.gds
M1_START_CHAINS = $(M1_START_DIR)/scan_chains.tsv

# The grade's constraints and limits
M1_FUNC_SDC := constraints/fofb_engine_125_m1_func.sdc
M1_SHIFT_SDC := constraints/fofb_engine_125_shift.sdc
M1_HOLD_MARGIN ?= 0.001
M1_SLEW_LIMIT := 0.9
M1_SLEW_MARGIN ?= 0.001

# Registers and cells that the edits act on
M1_STATUS_REGISTER := u_access_port.held_rdata[0]
M1_REVISION_PATTERN := *revision_bit*
M1_REVISION_BIT := 1
M1_REVISION_REGISTER ?= u_access_port.held_rdata[1]
M1_MAX_LOADS := 8
M1_ANTENNA_ROUNDS := 3
M1_MAX_ROUNDS := 3

M1_SCRIPTS := eco/m1_eco.mk eco/m1_eco.sh eco/m1_eco.tcl eco/m1_mend.tcl eco/m1_common.tcl eco/m1_paths.tcl \
    eco/revb_extract.tcl eco/revb_timing.tcl eco/revb_misses.tcl flow/signoff_views.tcl

M1_ENV = M1_DIR=$(M1_DIR) START_DB=$(M1_START_DB) START_DEF=$(M1_START_DEF) START_CHAINS=$(M1_START_CHAINS) \
    FUNC_SDC=$(M1_FUNC_SDC) SHIFT_SDC=$(M1_SHIFT_SDC) HOLD_MARGIN=$(M1_HOLD_MARGIN) SLEW_LIMIT=$(M1_SLEW_LIMIT) \
    SLEW_MARGIN=$(M1_SLEW_MARGIN) MAX_ROUNDS=$(M1_MAX_ROUNDS) PNR_RUN="$(PNR_RUN)" ECO_THREADS=$(PNR_THREADS) \
    ECO_MAX_LOADS=$(M1_MAX_LOADS) ECO_STATUS_REGISTER='$(M1_STATUS_REGISTER)' ECO_REVISION_PATTERN='$(M1_REVISION_PATTERN)' \
    ECO_REVISION_BIT=$(M1_REVISION_BIT) ECO_REVISION_REGISTER='$(M1_REVISION_REGISTER)' \
    ECO_ANTENNA_ROUNDS=$(M1_ANTENNA_ROUNDS)

.PHONY: m1 check-masks-m1 test-masks-m1 scan-shift-m1

m1: $(M1_GDS) $(M1_SUMMARY)

$(M1_STAMP): FORCE
	@mkdir -p $(@D)
	@echo "start $(M1_START_DIR), status $(M1_STATUS_REGISTER), revision $(M1_REVISION_PATTERN) bit $(M1_REVISION_BIT)" \
	    "into $(M1_REVISION_REGISTER), loads $(M1_MAX_LOADS), hold margin $(M1_HOLD_MARGIN), slew margin $(M1_SLEW_MARGIN)," \
	    "rounds $(M1_MAX_ROUNDS), antenna rounds $(M1_ANTENNA_ROUNDS)" \
	    > $(@D)/m1_settings.txt
	$(call content_stamp,$(M1_START_DB) $(M1_START_DEF) $(M1_START_CHAINS) $(M1_FUNC_SDC) $(M1_SHIFT_SDC) $(M1_SCRIPTS) \
	    tools/tools.mk $(@D)/m1_settings.txt)

# Edit, route and time a copy of the grade
$(M1_DB) $(M1_DEF) $(M1_NETLIST) $(M1_CHAINS) &: $(M1_STAMP)
	@mkdir -p $(M1_DIR)
	@echo "m1: metal-only change on $(M1_START_DB), log in $(M1_DIR)/eco.log"
	@$(M1_ENV) bash eco/m1_eco.sh > $(M1_DIR)/eco.log 2>&1; status=$$?; \
	    grep -E "^(m1|FAIL)" $(M1_DIR)/eco.log | grep -v "^m1: spare "; \
	    if [ $$status -ne 0 ]; then tail -3 $(M1_DIR)/eco.log; exit 1; fi

# Merge the cell and SRAM layouts into metal revision 1
$(M1_GDS): $(M1_DEF)
	$(call gds_merge,$(M1_DEF),$(M1_DIR),m1)

# Compare the masks with the grade's, layer by layer
# The log keeps the verdict, so the summary and the check read one run.
mask_check = klayout -zz -r scripts/check_masks.py -rd ref=$(1) -rd gds=$(2) -rd top=$(TOP) -rd key=check_masks_m1

$(M1_MASKS_LOG): $(M1_GDS) $(M1_START_GDS) scripts/check_masks.py
	@mkdir -p $(@D)
	@echo "m1: masks of $(M1_GDS) against $(M1_START_GDS)"
	@$(call mask_check,$(M1_START_GDS),$(M1_GDS)) > $@.new 2>&1 || true
	@mv -f $@.new $@

check-masks-m1: $(M1_MASKS_LOG)
	@grep -E "^(masks|PASS|FAIL)" $<
	@grep -q "^PASS check_masks_m1 " $< && ! grep -q "^FAIL" $<

$(M1_SUMMARY): $(M1_MASKS_LOG) $(M1_DB) eco/m1_summary.py
	python3 eco/m1_summary.py $(M1_ECO_DIR) $(M1_MASKS_LOG)

# See the mask check fail on a copy of the grade with one cell moved by a site
M1_TEST_DIR := $(M1_DIR)/tests

test-masks-m1: $(M1_START_GDS)
	@mkdir -p $(M1_TEST_DIR)
	@echo "test: mask check on a copy of $(M1_START_GDS) with one sg13g2_nand2_1 moved"
	klayout -zz -r tests/cases/masks/move_cell.py -rd gds=$(M1_START_GDS) -rd top=$(TOP) -rd master=sg13g2_nand2_1 \
	    -rd out=$(M1_TEST_DIR)/moved.gds
	@if $(call mask_check,$(M1_START_GDS),$(M1_TEST_DIR)/moved.gds) > $(M1_TEST_DIR)/masks.log 2>&1; then \
	    cat $(M1_TEST_DIR)/masks.log; echo "FAIL: the mask check passed a moved cell"; exit 1; fi
	@grep "^FAIL" $(M1_TEST_DIR)/masks.log
	@grep -q "^FAIL check_masks_m1 placement: 1 instances" $(M1_TEST_DIR)/masks.log \
	    && grep -q "^FAIL check_masks_m1 base layer Activ" $(M1_TEST_DIR)/masks.log \
	    || { tail -5 $(M1_TEST_DIR)/masks.log; echo "FAIL: the mask check failed for another reason"; exit 1; }
	@echo "PASS: the mask check rejects a moved cell"

# Shift through every chain of metal revision 1
scan-shift-m1: $(M1_NETLIST) $(M1_CHAINS)
	@echo "scan-shift-m1: $(M1_NETLIST) with $(M1_CHAINS), log in $(M1_DIR)/scan_shift.log"
	@SIM_FOUR_STATE="$(SIM_FOUR_STATE)" tclsh scripts/scan_shift_sim.tcl $(M1_NETLIST) $(M1_CHAINS) $(M1_DIR)/scan_shift \
	    > $(M1_DIR)/scan_shift.log 2>&1; status=$$?; \
	    grep -E "^(scan chain|PASS|FAIL)" $(M1_DIR)/scan_shift.log; \
	    if [ $$status -eq 0 ] && grep -q "^PASS: scan shift through" $(M1_DIR)/scan_shift.log; then \
	        echo "PASS scan_shift_m1 $$(sed -n 's/^PASS: scan shift through //p' $(M1_DIR)/scan_shift.log)"; \
	    else echo "FAIL scan_shift_m1 did not pass, see $(M1_DIR)/scan_shift.log"; exit 1; fi
