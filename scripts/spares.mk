# Spare cells of the 125 MHz grade

.PHONY: check-spares test-spares

ifeq ($(VARIANT),125)

# About 60 clusters and 2% of the cell area are the aims. The grid's outer
# rows stand 136 um inside the core edge, and beside a macro row the nearest
# kept column can be 135 um away along it, so a cell at the core edge there
# can be up to about 190 um from its nearest cluster.
SPARES_CLUSTERS := 50 70
SPARES_AREA := 1.5 3.0
SPARES_REACH := 190
SPARES_DEF := $(LAYOUT_DIR)/spares.def
SPARES_DIR = $(CHECKS)/spares

# Bad input: one inverter of a cluster in the middle of the block
SPARES_REMOVED := spare_5_3_inv1
SPARES_REMOVED_CLUSTER := spare_5_3

# Check a DEF: $(1) DEF, $(2) stage name, $(3) log
spares_run = CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_REFERENCE=$(LAYOUT_REFERENCE) \
    CHECK_CLUSTERS="$(SPARES_CLUSTERS)" CHECK_AREA="$(SPARES_AREA)" CHECK_REACH=$(SPARES_REACH) \
    $(PNR_RUN) scripts/check_spares.tcl > $(3) 2>&1

# Spares after their own stage and on the routed design
check-spares: $(SPARES_DEF) $(FINAL_DEF)
	@mkdir -p $(SPARES_DIR)
	@failed=""; \
	for stage in placed routed; do \
	    case $$stage in placed) def=$(SPARES_DEF) ;; *) def=$(FINAL_DEF) ;; esac; \
	    log=$(SPARES_DIR)/$$stage.log; \
	    echo "check-spares: $$def, log in $$log"; \
	    $(call spares_run,$$def,$$stage,$$log) || failed="$$failed $$stage"; \
	    grep -E "^(PASS|FAIL|info)" $$log; \
	    grep -q "^check_spares: PASS" $$log || grep -q "^FAIL check_spares_$$stage" $$log \
	        || { tail -5 $$log; echo "FAIL check_spares_$$stage did not finish, see $$log"; failed="$$failed $$stage"; }; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi
	@echo "PASS check_spares on $(SPARES_DEF) and $(FINAL_DEF)"

# See the check fail on the routed design with one spare removed
test-spares: $(FINAL_DEF)
	@mkdir -p $(SPARES_DIR)/test
	@echo "test: spare check on $(FINAL_DEF) without $(SPARES_REMOVED)"
	tclsh tests/cases/spares/remove_spare.tcl $(FINAL_DEF) $(SPARES_DIR)/test/removed.def $(SPARES_REMOVED)
	@if $(call spares_run,$(SPARES_DIR)/test/removed.def,routed,$(SPARES_DIR)/test/removed.log); then \
	    cat $(SPARES_DIR)/test/removed.log; echo "FAIL: the spare check passed a design with a spare removed"; exit 1; fi
	@grep -E "^FAIL" $(SPARES_DIR)/test/removed.log
	@grep -q "^FAIL check_spares_routed_mix .*$(SPARES_REMOVED_CLUSTER) has 1 inv, 2 stated" $(SPARES_DIR)/test/removed.log \
	    || { tail -5 $(SPARES_DIR)/test/removed.log; echo "FAIL: the spare check failed for another reason"; exit 1; }
	@if grep -v "^FAIL check_spares_routed_mix " $(SPARES_DIR)/test/removed.log | grep -q "^FAIL"; then \
	    echo "FAIL: the spare check failed on more than the removed spare"; exit 1; fi
	@echo "PASS: the spare check rejects a design with a spare removed"

endif
