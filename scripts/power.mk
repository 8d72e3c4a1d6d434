# Power trace of the SRAM macros against sign-off's power check

ifndef SIM_FOUR_STATE
include tools/tools.mk
endif

.PHONY: power-trace power-trace-125 test-power-trace-125

# Sign-off runs that are traced, and where the traces go
# Each part's run is its build's own, so call the grade's targets with
# VARIANT=125.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_DIR ?= $(BUILD)/power
POWER_SIGNOFF_125 ?= $(SIGNOFF_OUT)
POWER_DIR_125 ?= $(BUILD)/power
POWER_RATE_KHZ ?= 80

# Trace one run: $(1) key, $(2) run folder, $(3) configuration, $(4) design
# file, $(5) limits, $(6) output folder, $(7) more options
define power_trace_run
	@mkdir -p $(6)
	@echo "power trace: $(2) into $(6)"
	@{ SIM_FOUR_STATE="$(SIM_FOUR_STATE)" python3 scripts/power_trace.py --key $(1) --signoff $(2) --config $(3) \
	    --design $(4) --limits $(5) --out $(6) $(7); echo $$? > $(6)/power_trace.status; } 2>&1 | tee $(6)/power_trace.log \
	    | grep --line-buffered -E "^(power_trace: (simulat|session|reading)|PASS $(1)|FAIL $(1))"; \
	    grep -q -E "^(PASS|FAIL) $(1)" $(6)/power_trace.log || { tail -5 $(6)/power_trace.log; echo "FAIL $(1) no verdict"; exit 1; }; \
	    exit $$(cat $(6)/power_trace.status)
endef

ifeq ($(VARIANT),)

# Revision A: the macros of its workload, at the check's corner
power-trace:
	$(call power_trace_run,power_trace,$(POWER_SIGNOFF),signoff/fofb_engine.toml,design.json,signoff/fofb_engine.limits.toml,$(POWER_DIR))

endif

ifeq ($(VARIANT),125)

# The grade: its macros, then its power and IR drop at the sample rate
power-trace-125:
	$(call power_trace_run,power_trace_125,$(POWER_SIGNOFF_125),signoff/fofb_engine_125.toml,design_125.json,signoff/fofb_engine_125.limits.toml,$(POWER_DIR_125),--rate-khz $(POWER_RATE_KHZ))

# See the trace fail on spoiled copies of the grade's run: no power section,
# no macro rows, and a macro Liberty without its read energy
POWER_TESTS_125 := $(POWER_DIR_125)/tests

test-power-trace-125:
	@mkdir -p $(POWER_TESTS_125)
	@echo "test: power trace on spoiled copies of $(POWER_SIGNOFF_125)"
	python3 tests/cases/power_trace/spoil.py $(POWER_SIGNOFF_125) $(POWER_TESTS_125)
	@for case in "no_power_section:has no power section" "no_macro_rows:has no macro rows" \
	    "no_read_energy:has no read energy on A_CLK"; do \
	    name=$${case%%:*}; finding=$${case#*:}; \
	    if SIM_FOUR_STATE="$(SIM_FOUR_STATE)" python3 scripts/power_trace.py --key power_trace_125 \
	        --signoff $(POWER_TESTS_125)/$$name --config signoff/fofb_engine_125.toml --design design_125.json \
	        --limits signoff/fofb_engine_125.limits.toml --out $(POWER_TESTS_125)/$$name.out --rate-khz $(POWER_RATE_KHZ) \
	        > $(POWER_TESTS_125)/$$name.log 2>&1; then \
	        echo "FAIL: the power trace passed $$name"; exit 1; fi; \
	    grep -q "^FAIL power_trace_125 .*$$finding" $(POWER_TESTS_125)/$$name.log \
	        || { tail -3 $(POWER_TESTS_125)/$$name.log; echo "FAIL: the power trace failed $$name for another reason"; exit 1; }; \
	    grep "^FAIL" $(POWER_TESTS_125)/$$name.log; \
	done
	@echo "PASS: the power trace rejects a run without its power section, macro rows or read energy"

endif
