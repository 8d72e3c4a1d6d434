# Revision B timing ECO

REVB_DIR ?= $(BUILD)/revb
REVB_DB := $(REVB_DIR)/final.odb
REVB_DEF := $(REVB_DIR)/final.def
REVB_NETLIST := $(REVB_DIR)/final.v
REVB_GDS := $(REVB_DIR)/final.gds
REVB_FUNC_SDC := constraints/fofb_engine_revb_func.sdc
REVB_SHIFT_SDC := constraints/fofb_engine_revb_shift.sdc
REVB_CONFIG := signoff/fofb_engine_revb.toml
REVB_SIGNOFF_OUT ?= $(BUILD)/signoff_revb

# Margins of the rounds, derived in the specification from the correlation
# of the rounds' timing with sign-off
REVB_HOLD_MARGIN ?= 0.001
REVB_SLEW_LIMIT := 0.9
REVB_SLEW_MARGIN ?= 0.001
REVB_MAX_ROUNDS ?= 4

# Instance budget: 3% of revision A's 36,558 instances less fill
REVB_BUDGET := 1096

REVB_SCRIPTS := eco/eco.mk flow/signoff_views.tcl eco/revb_rounds.sh eco/revb_extract.tcl eco/revb_timing.tcl eco/revb_misses.tcl eco/revb_round.tcl \
    eco/eco_common.tcl

.PHONY: revb

revb: $(REVB_GDS)

# Keep the margins in a file, so that a change of one redoes the rounds
$(REVB_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@printf "hold margin %s\nslew limit %s\nslew margin %s\nrounds %s\nbudget %s\n" $(REVB_HOLD_MARGIN) \
	    $(REVB_SLEW_LIMIT) $(REVB_SLEW_MARGIN) $(REVB_MAX_ROUNDS) $(REVB_BUDGET) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMPS)/revb.sha256: $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(REVB_DIR)/settings.txt FORCE
	$(call content_stamp,$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(REVB_DIR)/settings.txt $(REVB_FUNC_SDC) $(REVB_SHIFT_SDC) \
	    $(REVB_SCRIPTS) tools/tools.mk)

# Run the rounds
# Round N repairs what the timing of round N-1's database shows, with
# revision A's database as round 0, and the rounds stop at the first database
# that misses nothing.
$(REVB_DB) $(REVB_DEF) $(REVB_NETLIST) &: $(STAMPS)/revb.sha256
	REVB_DIR=$(REVB_DIR) START_DB=$(FINAL_DB) START_DEF=$(FINAL_DEF) START_NETLIST=$(FINAL_NETLIST) \
	    FUNC_SDC=$(REVB_FUNC_SDC) SHIFT_SDC=$(REVB_SHIFT_SDC) HOLD_MARGIN=$(REVB_HOLD_MARGIN) \
	    SLEW_LIMIT=$(REVB_SLEW_LIMIT) SLEW_MARGIN=$(REVB_SLEW_MARGIN) MAX_ROUNDS=$(REVB_MAX_ROUNDS) \
	    BUDGET=$(REVB_BUDGET) PNR_RUN="$(PNR_RUN)" bash eco/revb_rounds.sh

# Merge the cell and SRAM layouts into revision B
$(REVB_GDS): $(REVB_DEF)
	$(call gds_merge,$(REVB_DEF),$(REVB_DIR),revb)

# Own checks of revision B that revision A also has
.PHONY: scan-shift-revb reset-sim-revb metrics-revb

scan-shift-revb: $(REVB_NETLIST) $(SCAN_CHAINS)
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" tclsh scripts/scan_shift_sim.tcl $(REVB_NETLIST) $(SCAN_CHAINS) $(REVB_DIR)/scan_shift

reset-sim-revb: $(REVB_NETLIST)
	$(RESET_SIM) revb $(REVB_NETLIST) $(CHECKS)/reset_sim/revb

metrics-revb: $(REVB_DB) $(REVB_DEF)
	@mkdir -p $(CHECKS)/metrics_revb
	@echo "metrics: $(REVB_DB) and $(REVB_DEF), log in $(CHECKS)/metrics_revb/metrics.log"
	@METRICS_DB=$(REVB_DB) METRICS_DEF=$(REVB_DEF) METRICS_SDC=$(REVB_FUNC_SDC) METRICS_DIR=$(CHECKS)/metrics_revb \
	    PNR_RUN="$(PNR_RUN)" bash scripts/layout_metrics.sh > $(CHECKS)/metrics_revb/metrics.log 2>&1; status=$$?; \
	    sed -e 's/^\(PASS\|FAIL\) metrics/\1 metrics_revb/' $(CHECKS)/metrics_revb/metrics.log \
	        | grep -E "^(ok|info|FAIL|PASS|metrics)"; \
	    if [ $$status -ne 0 ]; then tail -3 $(CHECKS)/metrics_revb/metrics.log; exit 1; fi

# Run revision B's own checks, with one row of signoff/pending for each miss
# REVB_OWN_CHECKS comes with the checks of the two databases and constraints.
REVB_OWN_CHECKS_ALL = reset-sim-revb metrics-revb $(REVB_OWN_CHECKS) equiv-revb

.PHONY: own-checks-revb

own-checks-revb:
	$(call own_checks_run,$(REVB_OWN_CHECKS_ALL))
