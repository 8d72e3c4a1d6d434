# Layout stages

LAYOUT_DIR ?= $(BUILD)/pnr
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
    LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_REFERENCE=$(LAYOUT_REFERENCE)
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
PLACED_DEF := $(LAYOUT_DIR)/place.def
PLACED_NETLIST := $(LAYOUT_DIR)/place.v
SCAN_CHAINS := $(LAYOUT_DIR)/scan_chains.tsv
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
FINAL_GDS := $(LAYOUT_DIR)/final.gds
LAYOUT_PICTURE := $(if $(VARIANT),doc/layout_$(VARIANT).png,doc/layout.png)
SIGNOFF_OUT ?= $(BUILD)/signoff_full
SIGNOFF_FLAGS ?=

# Views that the GDS is merged from
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(master).gds)

# A variant's settings, and the files that they read
LAYOUT_SETTINGS_FILES := $(if $(LAYOUT_SETTINGS),$(LAYOUT_SETTINGS) flow/signoff_views.tcl)

# A variant takes its outline and pins from revision A's floorplan
REVISION_A_DIR := build/pnr
LAYOUT_REFERENCE := $(if $(VARIANT),$(REVISION_A_DIR)/floorplan.def)

# Build revision A's floorplan only where it is missing, so that a variant's
# run never rebuilds revision A's folder beside a run of revision A's own.
# The variant's floorplan stage reads its content, so it follows any change.
ifneq ($(VARIANT),)
$(REVISION_A_DIR)/floorplan.def:
	$(MAKE) --no-print-directory VARIANT= BUILD=build floorplan
endif

.PHONY: floorplan scan pdn place spares chains cts repair groute route eco gds scan-shift test-scan-shift revb-forecast \
        check-floorplan check-floorplan-bad layout-picture signoff signoff-grade

# Run one stage: $(1) stage name, $(2) script
define layout_run
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1) from $(LAYOUT_NETLIST) and $(LAYOUT_SDC)"
	@start=$$(date +%s); $(LAYOUT_ENV) $(PNR_RUN) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(LAYOUT_DIR)/$(1).log; echo "FAIL: layout $(1), see $(LAYOUT_DIR)/$(1).log"; exit 1; }; \
	    echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
	@grep -E "^(floorplan|scan_swap|chains|cts|groute|route|eco|saved|unit|u_|top |worst slack|tns|Design area)|GRT-0096|DRT-0199|^Total  " \
	    $(LAYOUT_DIR)/$(1).log | grep -v "Number of violations = [1-9]" || true
endef

# Declare a stage that is redone when its script, the setup or its inputs
# change in content: $(1) stage, $(2) script, $(3) inputs, $(4) more outputs
define layout_stage
$(LAYOUT_STAMPS)/$(1).sha256: $(3) FORCE
	$$(call content_stamp,$(3) $(2) flow/setup.tcl tools/tools.mk $(LAYOUT_HOOKS) $(LAYOUT_SETTINGS_FILES))

$(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(4) &: $(LAYOUT_STAMPS)/$(1).sha256
	$$(call layout_run,$(1),$(2))
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_REFERENCE)))
$(eval $(call layout_stage,scan,flow/scan_swap.tcl,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(LAYOUT_DIR)/scan.odb))
$(eval $(call layout_stage,place,flow/place.tcl,$(LAYOUT_DIR)/pdn.odb,$(PLACED_NETLIST)))

# The grade places its spare cells after placement, and its chains start there
CHAINS_INPUT := $(LAYOUT_DIR)/place.odb
ifeq ($(VARIANT),125)
CHAINS_INPUT := $(LAYOUT_DIR)/spares.odb
$(eval $(call layout_stage,spares,flow/spares.tcl,$(LAYOUT_DIR)/place.odb))
spares: $(LAYOUT_DIR)/spares.odb
endif
$(eval $(call layout_stage,chains,flow/chains.tcl,$(CHAINS_INPUT),$(LAYOUT_DIR)/chains.v $(SCAN_CHAINS)))
$(eval $(call layout_stage,cts,flow/cts.tcl,$(LAYOUT_DIR)/chains.odb flow/clock_clones.tcl flow/clock_branch.tcl))
$(eval $(call layout_stage,repair,flow/repair.tcl,$(LAYOUT_DIR)/cts.odb))
$(eval $(call layout_stage,groute,flow/groute.tcl,$(LAYOUT_DIR)/repair.odb))
$(eval $(call layout_stage,route,flow/route.tcl,$(LAYOUT_DIR)/groute.odb))
$(eval $(call layout_stage,final,flow/eco.tcl,$(LAYOUT_DIR)/route.odb,$(FINAL_NETLIST)))

floorplan: $(LAYOUT_DIR)/floorplan.odb
scan: $(LAYOUT_DIR)/scan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(PLACED_DEF)
chains: $(LAYOUT_DIR)/chains.odb
cts: $(LAYOUT_DIR)/cts.odb
repair: $(LAYOUT_DIR)/repair.odb
groute: $(LAYOUT_DIR)/groute.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(FINAL_DEF)
gds: $(FINAL_GDS)

# Merge the cell and SRAM layouts into the routed design
$(LAYOUT_STAMPS)/gds.sha256: $(FINAL_DEF) FORCE
	$(call content_stamp,$(FINAL_DEF) flow/gds.py $(GDS_LEFS) $(GDS_CELLS))

# Merge the cell and SRAM layouts into the GDS of a DEF: $(1) DEF, $(2)
# folder of the log, $(3) name in the messages
define gds_merge
	@echo "$(3): gds from $(1)"
	klayout -zz -r flow/gds.py -rd def_file=$(1) -rd out_file=$@ -rd top=$(TOP) \
	    -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" > $(2)/gds.log 2>&1 \
	    || { tail -20 $(2)/gds.log; echo "FAIL: $(3) gds, see $(2)/gds.log"; rm -f $@; exit 1; }
	@grep "^gds: wrote" $(2)/gds.log
endef

$(FINAL_GDS): $(LAYOUT_STAMPS)/gds.sha256
	$(call gds_merge,$(FINAL_DEF),$(LAYOUT_DIR),layout)

# Shift through every chain of the final netlist
SCAN_NETLIST ?= $(FINAL_NETLIST)

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" tclsh scripts/scan_shift_sim.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(LAYOUT_DIR)/scan_shift

# See the shift pass on the stitched netlist and fail on a chain cut in the middle
test-scan-shift: $(LAYOUT_DIR)/chains.v $(SCAN_CHAINS)
	@mkdir -p $(LAYOUT_DIR)/tests
	@echo "test: scan shift on the stitched netlist"
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" tclsh scripts/scan_shift_sim.tcl $(LAYOUT_DIR)/chains.v $(SCAN_CHAINS) $(LAYOUT_DIR)/tests/scan_shift_good
	@echo "test: scan shift on tests/cases/scan_shift, chain 3 cut"
	tclsh tests/cases/scan_shift/break_chain.tcl $(LAYOUT_DIR)/chains.v $(SCAN_CHAINS) $(LAYOUT_DIR)/tests/broken_chain.v
	@if SIM_FOUR_STATE="$(SIM_FOUR_STATE)" tclsh scripts/scan_shift_sim.tcl $(LAYOUT_DIR)/tests/broken_chain.v $(SCAN_CHAINS) \
	    $(LAYOUT_DIR)/tests/scan_shift_broken > $(LAYOUT_DIR)/tests/scan_shift.log 2>&1; then \
	    cat $(LAYOUT_DIR)/tests/scan_shift.log; echo "FAIL: the scan shift passed a broken chain"; exit 1; fi
	@grep -E "^scan chain 3: [0-9]+ flops, [0-9]+ bits compared, [1-9]" $(LAYOUT_DIR)/tests/scan_shift.log \
	    || { tail -5 $(LAYOUT_DIR)/tests/scan_shift.log; echo "FAIL: the scan shift failed for another reason"; exit 1; }
	@echo "PASS: the scan shift rejects a broken chain"

# Rebuild both revisions and the speed grade and sign them off
# Revision A is built to GDS, shifted and signed off, then revision B's ECO
# runs on its routed database and is signed off with its own configuration,
# then the grade is built and signed off with its own, metal revision 1 is
# made on the grade's routed database and signed off, and the hand-off views
# of all five are written and read back. Every step runs, so that one
# failure hides no other. SIGNOFF_FLAGS=--record renews runs/signoff.csv,
# and --release applies the release bars to each.
signoff: $(FINAL_GDS)
	@failed=""; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	signoff run -j 4 $(CONFIG) -D synth_dir=$(SYNTH_DIR) -D layout_dir=$(LAYOUT_DIR) --out $(SIGNOFF_OUT) \
	    $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if $(MAKE) --no-print-directory revb; then \
	    $(MAKE) --no-print-directory scan-shift-revb || failed="$$failed scan-shift-revb"; \
	    signoff run -j 4 $(REVB_CONFIG) --out $(REVB_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed signoff-revb"; \
	    $(MAKE) --no-print-directory own-checks-revb || failed="$$failed own-checks-revb"; \
	    $(MAKE) --no-print-directory test-revb-checks || failed="$$failed test-revb-checks"; \
	else failed="$$failed revb"; fi; \
	if $(MAKE) --no-print-directory revc; then \
	    signoff run -j 4 $(REVC_CONFIG) --out $(REVC_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed signoff-revc"; \
	    $(MAKE) --no-print-directory own-checks-revc || failed="$$failed own-checks-revc"; \
	    $(MAKE) --no-print-directory test-revc-checks test-equiv-revc || failed="$$failed test-revc-checks"; \
	else failed="$$failed revc"; fi; \
	$(MAKE) --no-print-directory VARIANT=125 signoff-grade SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || failed="$$failed grade_125"; \
	$(MAKE) --no-print-directory signoff-m1 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || failed="$$failed m1"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi
	@echo "PASS: revisions A, B and C, the grade and its metal revision 1 signed off, own checks and hand-off views pass"

# Build a variant to GDS, shift its chains, sign it off and run its own checks
signoff-grade: $(FINAL_GDS)
	@test -n "$(VARIANT)" || { echo "FAIL: signoff-grade needs VARIANT"; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift-$(VARIANT)"; \
	signoff run -j 4 $(CONFIG) -D synth_dir=$(SYNTH_DIR) -D layout_dir=$(LAYOUT_DIR) --out $(SIGNOFF_OUT) \
	    $(SIGNOFF_FLAGS) || failed="$$failed signoff-$(VARIANT)"; \
	$(MAKE) --no-print-directory own-checks-$(VARIANT) || failed="$$failed own-checks-$(VARIANT)"; \
	$(MAKE) --no-print-directory test-grade-checks || failed="$$failed test-grade-checks"; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi
	@echo "PASS: $(CONFIG) signed off, own checks and their tests pass"

# Hold the floorplan and the placed design to their targets
check-floorplan: $(LAYOUT_DIR)/floorplan.def $(PLACED_DEF)
	CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT_DIR)/floorplan.def $(PNR_RUN) scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DEF=$(PLACED_DEF) $(PNR_RUN) scripts/check_floorplan.tcl

# See the check fail on a spoiled copy of the placed design
check-floorplan-bad: $(PLACED_DEF)
	GOOD_DEF=$(PLACED_DEF) BAD_DEF=$(LAYOUT_DIR)/check_bad.def $(PNR_RUN) tests/cases/check_floorplan_bad.tcl
	@if CHECK_STAGE=place CHECK_DEF=$(LAYOUT_DIR)/check_bad.def $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/check_bad.log 2>&1; then \
	    cat $(LAYOUT_DIR)/check_bad.log; echo "FAIL: the floorplan check passed a bad layout"; exit 1; fi
	@grep FAIL $(LAYOUT_DIR)/check_bad.log
	@for item in "keep-out holds no cell" "state SRAM is R270" "pins on their edges" "no plain flop"; do \
	    grep -q "^FAIL.*$$item" $(LAYOUT_DIR)/check_bad.log \
	        || { echo "FAIL: the floorplan check missed: $$item"; exit 1; }; done
	@echo "check-floorplan-bad: the check failed on each spoiled item, as it must"

# Picture of the routed design
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.tcl
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$@ LAYOUT_IMAGE_WIDTH=640 LAYOUT_IMAGE_NETS=Clock QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; echo "FAIL: layout picture"; exit 1; }

# Forecast revision B on the routed design, with the parasitics of the last
# sign-off run: nets over 0.9 ns of transition at the slow corner, and hold
# endpoints under 20 ps of slack at the fast corner
FORECAST_DIR ?= $(BUILD)/revb_forecast

revb-forecast: $(FINAL_DEF)
	@mkdir -p $(FORECAST_DIR)
	@for corner in slow fast; do \
	    case $$corner in slow) spef=slow_1p08V_125C.spef ;; fast) spef=fast_1p32V_m40C.spef ;; esac; \
	    FORECAST_DB=$(FINAL_DEF) FORECAST_SDC=$(FUNC_SDC) FORECAST_SPEF=$(SIGNOFF_OUT)/parasitics/$$spef \
	        FORECAST_CORNER=$$corner FORECAST_DIR=$(FORECAST_DIR) \
	        $(PNR_RUN) scripts/revb_forecast.tcl > $(FORECAST_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(FORECAST_DIR)/$$corner.log; echo "FAIL: revision B forecast at the $$corner corner"; exit 1; }; \
	    grep -E "^forecast" $(FORECAST_DIR)/$$corner.log; \
	done

# Integration figures of the routed design, timed as sign-off times it, with
# the parasitics and views of a sign-off run
INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_DEF ?= $(FINAL_DEF)
INTEGRATION_GDS ?= $(FINAL_GDS)
INTEGRATION_SDC ?= $(FUNC_SDC)
INTEGRATION_SIGNOFF ?= $(SIGNOFF_OUT)

.PHONY: integration-figures

integration-figures: $(INTEGRATION_DEF) $(INTEGRATION_GDS)
	@mkdir -p $(INTEGRATION_DIR)
	@for corner in slow fast; do \
	    case $$corner in slow) spef=slow_1p08V_125C.spef; gds=$(INTEGRATION_GDS) ;; fast) spef=fast_1p32V_m40C.spef; gds= ;; esac; \
	    echo "integration: $$corner corner of $(INTEGRATION_DEF), log in $(INTEGRATION_DIR)/$$corner.log"; \
	    INTEGRATION_DEF=$(INTEGRATION_DEF) INTEGRATION_GDS=$$gds INTEGRATION_SPEF=$(INTEGRATION_SIGNOFF)/parasitics/$$spef \
	        INTEGRATION_SDC=$(INTEGRATION_SDC) INTEGRATION_CORNER=$$corner \
	        INTEGRATION_VIEWS=$(INTEGRATION_SIGNOFF)/liberty/opt/orfs/flow/platforms/ihp-sg13g2/lib INTEGRATION_OUT=$(INTEGRATION_DIR) \
	        timeout 1200 openroad -no_init -exit -threads 4 scripts/integration_figures.tcl > $(INTEGRATION_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(INTEGRATION_DIR)/$$corner.log; echo "FAIL: integration figures at the $$corner corner"; exit 1; }; \
	    grep -q "^integration: figures of the $$corner corner" $(INTEGRATION_DIR)/$$corner.log \
	        || { tail -5 $(INTEGRATION_DIR)/$$corner.log; echo "FAIL: integration figures at the $$corner corner did not finish"; exit 1; }; \
	    grep -E "^integration [a-z_]+ " $(INTEGRATION_DIR)/$$corner.log; \
	done
