# Revision C: BPM disable mask, a functional ECO on revision B's routed design

REVC_DIR := build/revc
REVC_SRC := $(REVC_DIR)/src
REVC_STAMPS := $(REVC_DIR)/stamps
# Patches to copies of rtl/, tb/ and model/, applied in this order
REVC_PATCHES := $(wildcard eco/revc_rtl.patch eco/errata_rtl.patch eco/revc_model.patch eco/errata_model.patch eco/revc_tb.patch \
    eco/errata_tb.patch)
REVC_ORIGINALS := $(wildcard rtl/*.sv tb/*.sv model/*.sv)

.PHONY: revc-sources

revc-sources: $(REVC_SRC)/applied

$(REVC_STAMPS)/src.sha256: FORCE
	$(call content_stamp,$(REVC_ORIGINALS) $(REVC_PATCHES) eco/revc.mk)

# Copy the released files and apply the patches, replacing the copies at once
$(REVC_SRC)/applied: $(REVC_STAMPS)/src.sha256
	@rm -rf $(REVC_SRC).new && mkdir -p $(REVC_SRC).new
	@cp -r rtl tb model $(REVC_SRC).new/
	@for patch_file in $(REVC_PATCHES); do \
	    echo "revc: applying $$patch_file"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(REVC_SRC).new < $$patch_file \
	        || { echo "FAIL: $$patch_file does not apply to the released files"; exit 1; }; \
	done
	@rm -rf $(REVC_SRC) && mv $(REVC_SRC).new $(REVC_SRC)
	@cp $< $@

# ECO settings
# A clock gate's delay through its buffer to its eight flops and a leaf buffer's, at the
# slow corner, set where a new clock pin is hung on the tree.
REVC_GATE_DELAY ?= 0.28
REVC_BUFFER_DELAY ?= 0.12
REVC_ARRIVAL_TOLERANCE ?= 0.08
REVC_CHAIN_COUNT := 4
REVC_CHAIN_LIMIT := 943
REVC_BUDGET := 1096
REVC_HOLD_MARGIN ?= 0.001
REVC_SLEW_MARGIN ?= 0.001
REVC_MAX_ROUNDS ?= 4

REVC_UNIT_DIR := $(REVC_DIR)/unit
REVC_UNIT := $(REVC_UNIT_DIR)/fofb_bpm_mask.v
REVC_SYNTH := $(REVC_DIR)/synth/$(TOP).v
REVC_ECO_DIR := $(REVC_DIR)/eco
REVC_ROUNDS_DIR := $(REVC_DIR)/rounds
REVC_DB := $(REVC_DIR)/final.odb
REVC_DEF := $(REVC_DIR)/final.def
REVC_NETLIST := $(REVC_DIR)/final.v
REVC_GDS := $(REVC_DIR)/final.gds
REVC_CHAINS := $(REVC_DIR)/scan_chains.tsv
REVC_CONFIG := signoff/$(TOP)_revc.toml
REVC_FUNC_SDC := constraints/$(TOP)_revc_func.sdc
REVC_SIGNOFF_OUT ?= $(REVC_DIR)/signoff
REVC_SCRIPTS := eco/revc.mk eco/revc_unit.py eco/revc_clock_table.tcl eco/revc_eco.tcl $(REVB_SCRIPTS)

.PHONY: revc revc-synth

revc: $(REVC_GDS)

# Synthesize the patched RTL, the reference of sign-off's equivalence
revc-synth: $(REVC_SRC)/applied
	@$(MAKE) --no-print-directory VARIANT=revc synth

ifeq ($(VARIANT),)
$(REVC_SYNTH): revc-synth ;
endif

# Synthesize the mask on its own
$(REVC_STAMPS)/unit.sha256: $(REVC_SRC)/applied FORCE
	$(call content_stamp,$(REVC_SRC)/rtl/fofb_clock_gate.sv $(REVC_SRC)/rtl/fofb_bpm_mask.sv constraints/fofb_bpm_mask.sdc tools/synth.tcl tools/tools.mk)

$(REVC_UNIT): export SYNTH_TOP := fofb_bpm_mask
$(REVC_UNIT): export RTL_DEFINES :=
$(REVC_UNIT): $(REVC_STAMPS)/unit.sha256
	@rm -rf $(REVC_UNIT_DIR).new
	$(call synth_run,$(REVC_UNIT_DIR).new,constraints/fofb_bpm_mask.sdc,$(REVC_SRC)/rtl/fofb_clock_gate.sv $(REVC_SRC)/rtl/fofb_bpm_mask.sv)
	@rm -rf $(REVC_UNIT_DIR) && mv $(REVC_UNIT_DIR).new $(REVC_UNIT_DIR)

$(REVC_ECO_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@printf "gate delay %s\nbuffer delay %s\narrival tolerance %s\nchains %s\nchain limit %s\n" $(REVC_GATE_DELAY) \
	    $(REVC_BUFFER_DELAY) $(REVC_ARRIVAL_TOLERANCE) $(REVC_CHAIN_COUNT) $(REVC_CHAIN_LIMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(REVC_STAMPS)/eco.sha256: $(REVB_DB) $(REVB_DEF) $(REVC_UNIT) $(REVC_SYNTH) $(REVC_ECO_DIR)/settings.txt FORCE
	$(call content_stamp,$(REVB_DB) $(REVB_DEF) $(REVC_UNIT) $(REVC_SYNTH) $(SCAN_CHAINS) $(REVC_ECO_DIR)/settings.txt \
	    $(REVB_FUNC_SDC) $(REVB_SHIFT_SDC) $(REVC_FUNC_SDC) $(REVC_SCRIPTS) tools/tools.mk)

# Add the mask to a copy of revision B, then run revision B's repair rounds
# Each step of the ECO saves its database in $(REVC_ECO_DIR), and each round
# its own in $(REVC_ROUNDS_DIR).
$(REVC_DB) $(REVC_DEF) $(REVC_NETLIST) $(REVC_CHAINS) &: $(REVC_STAMPS)/eco.sha256
	@rm -rf $(REVC_ECO_DIR)/table $(REVC_ECO_DIR)/steps && mkdir -p $(REVC_ECO_DIR)/table $(REVC_ECO_DIR)/steps
	python3 eco/revc_unit.py $(REVC_UNIT) $(REVC_SYNTH) u_bpm_mask $(REVC_ECO_DIR)/unit.tsv
	@echo "revc: clock arrivals of revision B at sign-off's slow corner"
	@EXTRACT_DEF=$(REVB_DEF) EXTRACT_DIR=$(REVC_ECO_DIR)/table openroad -no_init -no_splash -exit -threads 1 eco/revb_extract.tcl \
	    > $(REVC_ECO_DIR)/table/extract.log 2>&1 || { tail -5 $(REVC_ECO_DIR)/table/extract.log; exit 1; }
	@TABLE_DEF=$(REVB_DEF) TABLE_SPEF=$(REVC_ECO_DIR)/table/slow.spef TABLE_SDC=$(REVB_FUNC_SDC) TABLE_OUT=$(REVC_ECO_DIR)/table \
	    openroad -no_init -no_splash -exit -threads 4 eco/revc_clock_table.tcl > $(REVC_ECO_DIR)/table/table.log 2>&1 \
	    || { tail -5 $(REVC_ECO_DIR)/table/table.log; exit 1; }
	@grep "^clock table" $(REVC_ECO_DIR)/table/table.log
	@echo "revc: adding the mask to revision B, log in $(REVC_ECO_DIR)/steps/eco.log"
	@ECO_START_DB=$(REVB_DB) ECO_UNIT=$(REVC_ECO_DIR)/unit.tsv ECO_CLOCK_NETS=$(REVC_ECO_DIR)/table/clock_nets.tsv \
	    ECO_REGISTER_ARRIVALS=$(REVC_ECO_DIR)/table/register_arrivals.tsv ECO_CHAINS=$(SCAN_CHAINS) ECO_OUT=$(REVC_ECO_DIR)/steps \
	    ECO_GATE_DELAY=$(REVC_GATE_DELAY) ECO_BUFFER_DELAY=$(REVC_BUFFER_DELAY) ECO_ARRIVAL_TOLERANCE=$(REVC_ARRIVAL_TOLERANCE) \
	    ECO_CHAIN_COUNT=$(REVC_CHAIN_COUNT) ECO_CHAIN_LIMIT=$(REVC_CHAIN_LIMIT) \
	    $(PNR_RUN) eco/revc_eco.tcl > $(REVC_ECO_DIR)/steps/eco.log 2>&1 \
	    || { grep "^FAIL" $(REVC_ECO_DIR)/steps/eco.log || tail -5 $(REVC_ECO_DIR)/steps/eco.log; exit 1; }
	@grep -E "^(eco|round)" $(REVC_ECO_DIR)/steps/eco.log
	@added=$$(sed -n 's/^round 0: \([0-9]*\) added.*/\1/p' $(REVC_ECO_DIR)/steps/eco.log); \
	    test -n "$$added" || { echo "FAIL: the ECO printed no count"; exit 1; }; \
	    echo "revc: the repair rounds have $$(( $(REVC_BUDGET) - added )) of the $(REVC_BUDGET) instances left"; \
	    REVB_DIR=$(REVC_ROUNDS_DIR) START_DB=$(REVC_ECO_DIR)/steps/round.odb START_DEF=$(REVC_ECO_DIR)/steps/round.def \
	    START_NETLIST=$(REVC_ECO_DIR)/steps/round.v FUNC_SDC=$(REVC_FUNC_SDC) SHIFT_SDC=$(REVB_SHIFT_SDC) \
	    HOLD_MARGIN=$(REVC_HOLD_MARGIN) SLEW_LIMIT=$(REVB_SLEW_LIMIT) SLEW_MARGIN=$(REVC_SLEW_MARGIN) \
	    MAX_ROUNDS=$(REVC_MAX_ROUNDS) BUDGET=$$(( $(REVC_BUDGET) - added )) PNR_RUN="$(PNR_RUN)" bash eco/revb_rounds.sh
	cp $(REVC_ROUNDS_DIR)/final.odb $(REVC_DB)
	cp $(REVC_ROUNDS_DIR)/final.def $(REVC_DEF)
	cp $(REVC_ROUNDS_DIR)/final.v $(REVC_NETLIST)
	cp $(REVC_ECO_DIR)/steps/scan_chains.tsv $(REVC_CHAINS)

# Merge the cell and SRAM layouts into revision C
$(REVC_GDS): $(REVC_DEF)
	$(call gds_merge,$(REVC_DEF),$(REVC_DIR),revc)

# Sign-off of revision C
.PHONY: signoff-revc
signoff-revc: $(REVC_GDS) $(REVC_SYNTH)
	signoff run -j 8 $(REVC_CONFIG) --out $(REVC_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Picture of revision C, with the clock nets
REVC_PICTURE := doc/layout_revision_c.png

.PHONY: revc-picture
revc-picture: $(REVC_PICTURE)

$(REVC_PICTURE): $(REVC_DEF) flow/picture.tcl
	LAYOUT_DEF=$(REVC_DEF) LAYOUT_IMAGE=$@ LAYOUT_IMAGE_WIDTH=640 LAYOUT_IMAGE_NETS=Clock \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(REVC_DIR)/picture.log 2>&1 \
	    || { tail -20 $(REVC_DIR)/picture.log; echo "FAIL: revision C picture"; exit 1; }
