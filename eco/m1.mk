# Metal revision 1 of the 125 MHz grade: patched sources and resynthesis

M1_DIR := build/m1
M1_SRC := $(M1_DIR)/src
M1_STAMPS := $(M1_DIR)/stamps
M1_DESIGN_FILE := design_125_m1.json
# Patches to copies of rtl/, tb/ and model/, applied in this order
M1_PATCHES := $(wildcard eco/m1_rtl.patch eco/errata_rtl.patch eco/m1_model.patch eco/errata_model.patch eco/m1_tb.patch \
    eco/errata_tb.patch)
M1_ORIGINALS := $(wildcard rtl/*.sv tb/*.sv model/*.sv)

.PHONY: m1-sources m1-synth m1-bench-rtl

m1-sources: $(M1_SRC)/applied

$(M1_STAMPS)/src.sha256: FORCE
	$(call content_stamp,$(M1_ORIGINALS) $(M1_PATCHES) eco/m1.mk)

# Copy the grade's files and apply the patches, replacing the copies at once
$(M1_SRC)/applied: $(M1_STAMPS)/src.sha256
	@rm -rf $(M1_SRC).new && mkdir -p $(M1_SRC).new
	@cp -r rtl tb model $(M1_SRC).new/
	@for patch_file in $(M1_PATCHES); do \
	    echo "m1: applying $$patch_file"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(M1_SRC).new < $$patch_file \
	        || { echo "FAIL: $$patch_file does not apply to the grade's files"; exit 1; }; \
	done
	@rm -rf $(M1_SRC) && mv $(M1_SRC).new $(M1_SRC)
	@cp $< $@

# Synthesize the patched RTL with the grade's define, the reference of
# sign-off's equivalence
m1-synth: $(M1_SRC)/applied
	@$(MAKE) --no-print-directory VARIANT=m1 synth

# Quick four-state runs of the patched bench on the patched RTL
# The metal revision run exists only once the testbench patch does.
M1_BENCH_FILES := $(M1_SRC)/model/fofb_model_pkg.sv $(M1_SRC)/tb/fofb_engine_tb.sv
M1_BENCH_RUNS ?= $(if $(wildcard eco/m1_tb.patch),metal_revision) registers races
M1_BENCH_DIR := $(M1_DIR)/bench_rtl
M1_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(M1_DESIGN_FILE)")).get("defines") or []))' 2>/dev/null)
M1_CLK_PERIOD := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(M1_DESIGN_FILE)"))["clocks"] if c["port"] == "clk"][0])' 2>/dev/null)

m1-bench-rtl: $(M1_SRC)/applied
	@failed=""; \
	for run in $(M1_BENCH_RUNS); do \
	    echo "m1: bench run $$run on the patched RTL"; \
	    DESIGN_FILE=$(M1_DESIGN_FILE) RTL_DEFINES="$(M1_DEFINES)" SIM_FOUR_STATE="$(SIM_FOUR_STATE)" \
	        BENCH_TOP=fofb_engine_tb BENCH_FILES="$(M1_BENCH_FILES)" \
	        tclsh scripts/bench_run.tcl m1_$$run rtl $(M1_BENCH_DIR)/$$run +test=$$run +period_ns=$(M1_CLK_PERIOD) \
	        || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL bench_m1_rtl runs failed:$$failed"; exit 1; fi
	@echo "PASS bench_m1_rtl $(strip $(M1_BENCH_RUNS)) pass on the patched RTL"
