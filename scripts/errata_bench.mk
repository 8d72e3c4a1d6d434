# Errata bench runs of revision C and metal revision 1

# The released runs that hold the errata cases
ERRATA_RUNS := stream fabric_reset

ERRATA_REVC_BASE := build/revc/errata_base
ERRATA_M1_BASE := build/m1/errata_base
ERRATA_REVC_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_revc.json")).get("defines") or []))' 2>/dev/null)
ERRATA_REVC_PERIOD := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("design_revc.json"))["clocks"] if c["port"] == "clk"][0])' 2>/dev/null)

# Errors that the runs must give on RTL without eco/errata_rtl.patch
ERRATA_STREAM_MISSES := \
    "ERROR tick with ENABLE clear: ABANDONED read [0-9]+ after the tick, expected [0-9]+, so the sample waiting for y word 40 was not ended"
ERRATA_FABRIC_MISSES := \
    "ERROR fabric reset: SHIFT read 00000909 after a write of 00000809 at edge 1 after the release, so the write was lost" \
    "ERROR fabric reset: ID read 00000000 at edge 1 after the release, expected [0-9a-f]{8}" \
    "ERROR fabric reset: SHIFT read [0-9a-f]{8} after a write of 00000a0c at edge 2 after the release, so the write was lost" \
    "ERROR fabric reset: ID read 00000000 at edge 2 after the release, expected [0-9a-f]{8}"

.PHONY: bench-errata-revc bench-errata-m1 test-errata-bench-revc test-errata-bench-m1

# Run the errata runs: $(1) key prefix, $(2) design file, $(3) sources, $(4) work folder, $(5) defines,
# $(6) clk period. Each run's verdict is left in $(4)/RUN.verdict.
define errata_runs
	@mkdir -p $(4)
	@for run in $(ERRATA_RUNS); do \
	    echo "$(1): bench run $$run"; \
	    DESIGN_FILE=$(2) RTL_DEFINES="$(5)" SIM_FOUR_STATE="$(SIM_FOUR_STATE)" BENCH_TOP=fofb_engine_tb \
	        BENCH_FILES="$(3)/model/fofb_model_pkg.sv $(3)/tb/fofb_engine_tb.sv" \
	        tclsh scripts/bench_run.tcl $(1)_$$run rtl $(4)/$$run +test=$$run +period_ns=$(6) > $(4)/$$run.verdict 2>&1; \
	    grep -E "^(PASS|FAIL)" $(4)/$$run.verdict || tail -3 $(4)/$$run.verdict; \
	done
endef

# Pass when every run passed
define errata_all_pass
	@failed=""; \
	for run in $(ERRATA_RUNS); do grep -q "^PASS " $(1)/$$run.verdict || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "FAIL $(2) runs failed:$$failed"; exit 1; fi
	@echo "PASS $(2) $(ERRATA_RUNS) pass on the mended RTL"
endef

# Copy the part's files and apply its patches but eco/errata_rtl.patch: $(1) folder, $(2) patches,
# $(3) design file, $(4) its source folder
define errata_base_sources
	@rm -rf $(1) && mkdir -p $(1)/src
	@cp -r rtl tb model $(1)/src/
	@for patch_file in $(filter-out eco/errata_rtl.patch,$(2)); do \
	    echo "errata base: applying $$patch_file"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(1)/src < $$patch_file \
	        || { echo "FAIL: $$patch_file does not apply without eco/errata_rtl.patch"; exit 1; }; \
	done
	@sed 's#$(4)/#$(1)/src/#' $(3) > $(1)/design.json
endef

# Check that a run failed with each of the given errors: $(1) bench log, $(2) name of the list of errors
define errata_misses
	@grep -q "^BENCH FAIL" $(1) || { tail -5 $(1); echo "FAIL: no failing verdict in $(1)"; exit 1; }
	@for miss in $($(2)); do \
	    grep -m 1 -E "$$miss" $(1) | cut -c1-200 | grep . \
	        || { grep ERROR $(1) | head -5; echo "FAIL: no error '$$miss' in $(1)"; exit 1; }; \
	done
endef

# The errata runs on the mended RTL
bench-errata-revc: $(REVC_SRC)/applied
	$(call errata_runs,errata_revc,design_revc.json,$(REVC_SRC),$(REVC_DIR)/bench_errata,$(ERRATA_REVC_DEFINES),$(ERRATA_REVC_PERIOD))
	$(call errata_all_pass,$(REVC_DIR)/bench_errata,bench_errata_revc)

bench-errata-m1: $(M1_SRC)/applied
	$(call errata_runs,errata_m1,$(M1_DESIGN_FILE),$(M1_SRC),$(M1_DIR)/bench_errata,$(M1_DEFINES),$(M1_CLK_PERIOD))
	$(call errata_all_pass,$(M1_DIR)/bench_errata,bench_errata_m1)

# See the errata runs fail on each part's RTL without the errata patch
test-errata-bench-revc:
	$(call errata_base_sources,$(ERRATA_REVC_BASE),$(REVC_PATCHES),design_revc.json,$(REVC_SRC))
	$(call errata_runs,errata_base_revc,$(ERRATA_REVC_BASE)/design.json,$(ERRATA_REVC_BASE)/src,$(ERRATA_REVC_BASE)/runs,$(ERRATA_REVC_DEFINES),$(ERRATA_REVC_PERIOD))
	$(call errata_misses,$(ERRATA_REVC_BASE)/runs/stream/bench.log,ERRATA_STREAM_MISSES)
	$(call errata_misses,$(ERRATA_REVC_BASE)/runs/fabric_reset/bench.log,ERRATA_FABRIC_MISSES)
	@echo "PASS: the errata runs reject revision C's RTL without the errata patch"

test-errata-bench-m1:
	$(call errata_base_sources,$(ERRATA_M1_BASE),$(M1_PATCHES),$(M1_DESIGN_FILE),$(M1_SRC))
	$(call errata_runs,errata_base_m1,$(ERRATA_M1_BASE)/design.json,$(ERRATA_M1_BASE)/src,$(ERRATA_M1_BASE)/runs,$(M1_DEFINES),$(M1_CLK_PERIOD))
	$(call errata_misses,$(ERRATA_M1_BASE)/runs/stream/bench.log,ERRATA_STREAM_MISSES)
	$(call errata_misses,$(ERRATA_M1_BASE)/runs/fabric_reset/bench.log,ERRATA_FABRIC_MISSES)
	@echo "PASS: the errata runs reject metal revision 1's RTL without the errata patch"
