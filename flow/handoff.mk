# Hand-off views

.PHONY: handoff handoff-a handoff-b handoff-125 handoff-c handoff-m1 handoff-views-a handoff-views-b handoff-views-125 \
        handoff-views-c handoff-views-m1 handoff-check-a handoff-check-b handoff-check-125 handoff-check-c handoff-check-m1 \
        handoff-inputs-125 handoff-inputs-c handoff-inputs-m1 \
        test-handoff-check test-handoff-footprint

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_MODEL_SETTINGS := $(PNR_MODEL_SETTINGS)
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads 4
HANDOFF_TIMEOUT := 1200

# Timing model file of a mode and corner: $(1) mode, $(2) corner
# The functional models keep the names of release 1.0.
handoff_model = $(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib

# Inputs of each revision
# Revision B's folder and constraints come from eco/eco.mk, which is read
# after this file, so they are named here only in recipes.
HANDOFF_LAYOUT_a = $(LAYOUT_DIR)
HANDOFF_SDC_a_func = $(FUNC_SDC)
HANDOFF_SDC_a_shift = $(SHIFT_SDC)
HANDOFF_REPORT_a ?= $(SIGNOFF_OUT)/report.json
HANDOFF_LAYOUT_b = $(REVB_DIR)
HANDOFF_SDC_b_func = $(REVB_FUNC_SDC)
HANDOFF_SDC_b_shift = $(REVB_SHIFT_SDC)
HANDOFF_REPORT_b ?= $(REVB_SIGNOFF_OUT)/report.json

# The speed grade's folder is named here, apart from VARIANT, because make
# handoff runs from the top, where BUILD is revision A's.
GRADE_BUILD := build/grade_125
HANDOFF_LAYOUT_125 = $(GRADE_BUILD)/pnr
HANDOFF_SDC_125_func = constraints/$(TOP)_125_func.sdc
HANDOFF_SDC_125_shift = constraints/$(TOP)_125_shift.sdc
HANDOFF_REPORT_125 ?= $(GRADE_BUILD)/signoff_full/report.json

# Revision C's folder is named here for the same reason, and it takes
# revision B's constraints.
REVC_BUILD := build/revc
HANDOFF_LAYOUT_c = $(REVC_BUILD)
HANDOFF_SDC_c_func = constraints/$(TOP)_revc_func.sdc
HANDOFF_SDC_c_shift = constraints/$(TOP)_revb_shift.sdc
HANDOFF_REPORT_c ?= $(REVC_BUILD)/signoff/report.json

# Metal revision 1's folder, with the grade's constraints
M1_BUILD := build/m1
HANDOFF_LAYOUT_m1 = $(M1_BUILD)
HANDOFF_SDC_m1_func = constraints/$(TOP)_125_m1_func.sdc
HANDOFF_SDC_m1_shift = constraints/$(TOP)_125_shift.sdc
HANDOFF_REPORT_m1 ?= $(M1_BUILD)/signoff/report.json

HANDOFF_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
handoff_libraries = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
    $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(master)_$(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1)).lib)

# Run one session: $(1) revision, $(2) view, $(3) tool, $(4) more variables
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/revision_$(1) $(HANDOFF_WORK)/revision_$(1)
	@echo "handoff: revision $(1), $(2)"
	@start=$$(date +%s); HANDOFF_VIEW=$(2) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_$(1)) HANDOFF_DIR=$(HANDOFF_DIR)/revision_$(1) \
	    HANDOFF_WORK=$(HANDOFF_WORK)/revision_$(1) $(4) timeout $(HANDOFF_TIMEOUT) $(3) flow/handoff.tcl \
	    > $(HANDOFF_WORK)/revision_$(1)/$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/revision_$(1)/$(2).log; echo "FAIL: handoff $(1) $(2), see $(HANDOFF_WORK)/revision_$(1)/$(2).log"; exit 1; }; \
	    echo "handoff: revision $(1), $(2) took $$(( $$(date +%s) - start )) s"
	@grep -E "^handoff:" $(HANDOFF_WORK)/revision_$(1)/$(2).log
endef

# Run one check session: $(1) revision, $(2) log name, $(3) variables
define handoff_check
	@mkdir -p $(HANDOFF_WORK)/revision_$(1)/check
	@rm -f $@
	@start=$$(date +%s); HANDOFF_REVISION=$(1) HANDOFF_DIR=$(HANDOFF_DIR)/revision_$(1) HANDOFF_WORK=$(HANDOFF_WORK)/revision_$(1) \
	    HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_$(1)) HANDOFF_REPORT=$(HANDOFF_REPORT_$(1)) $(3) \
	    timeout $(HANDOFF_TIMEOUT) $(HANDOFF_OPENROAD) scripts/check_handoff.tcl > $(HANDOFF_WORK)/revision_$(1)/check/$(2).log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|check:)" $(HANDOFF_WORK)/revision_$(1)/check/$(2).log; \
	    echo "check: revision $(1), $(2) took $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || ! grep -q "^check: .*, no findings$$" $(HANDOFF_WORK)/revision_$(1)/check/$(2).log; then \
	        tail -3 $(HANDOFF_WORK)/revision_$(1)/check/$(2).log; \
	        echo "FAIL: handoff check $(1) $(2) (exit $$status), see $(HANDOFF_WORK)/revision_$(1)/check/$(2).log"; exit 1; fi
	@touch $@
endef

# Views and checks of one revision: $(1) revision
define handoff_revision
HANDOFF_OUT_$(1) := $(HANDOFF_DIR)/revision_$(1)
HANDOFF_RUN_$(1) := $(HANDOFF_WORK)/revision_$(1)
HANDOFF_SPEF_$(1) := $(HANDOFF_DIR)/revision_$(1)/$(TOP)_slow_1p08V_125C.spef $(HANDOFF_DIR)/revision_$(1)/$(TOP)_fast_1p32V_m40C.spef \
    $(HANDOFF_WORK)/revision_$(1)/$(TOP)_typ_1p20V_25C.spef
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF_DIR)/revision_$(1)/$(TOP),.gds .lef .v) \
    $(HANDOFF_DIR)/revision_$(1)/$(TOP)_slow_1p08V_125C.spef $(HANDOFF_DIR)/revision_$(1)/$(TOP)_fast_1p32V_m40C.spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/revision_$(1)/$(TOP)_$(mode).sdc) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/revision_$(1)/$(call handoff_model,$(mode),$(corner))))

handoff-views-$(1): $$(HANDOFF_VIEWS_$(1))

# Abstract and netlist, by the router
$(HANDOFF_WORK)/revision_$(1)/stamps/abstract.sha256: FORCE
	$$(call content_stamp,$$(HANDOFF_LAYOUT_$(1))/final.odb flow/handoff.tcl flow/signoff_views.tcl tools/tools.mk)

$(HANDOFF_DIR)/revision_$(1)/$(TOP).lef $(HANDOFF_DIR)/revision_$(1)/$(TOP).v &: $(HANDOFF_WORK)/revision_$(1)/stamps/abstract.sha256
	$$(call handoff_session,$(1),abstract,$$(PNR_RUN))

# Parasitics, by OpenROAD as sign-off extracts them
$(HANDOFF_WORK)/revision_$(1)/stamps/spef.sha256: FORCE
	$$(call content_stamp,$$(HANDOFF_LAYOUT_$(1))/final.def $$(HANDOFF_LEFS) $$(HANDOFF_RULES) flow/handoff.tcl flow/signoff_views.tcl)

$$(HANDOFF_SPEF_$(1)) &: $(HANDOFF_WORK)/revision_$(1)/stamps/spef.sha256
	$$(call handoff_session,$(1),spef,$$(HANDOFF_OPENROAD))

# Standalone constraints of each mode, by OpenROAD
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_WORK)/revision_$(1)/stamps/sdc_$(mode).sha256: $$(HANDOFF_SPEF_$(1)) FORCE
	$$(call content_stamp,$$(HANDOFF_LAYOUT_$(1))/final.def $$(HANDOFF_SDC_$(1)_$(mode)) /opt/signoff/sdc.tcl $$(HANDOFF_SPEF_$(1)) \
	    $$(HANDOFF_LEFS) $$(foreach corner,$$(HANDOFF_CORNERS),$$(call handoff_libraries,$$(corner))) flow/handoff.tcl flow/signoff_views.tcl)

$(HANDOFF_DIR)/revision_$(1)/$(TOP)_$(mode).sdc: $(HANDOFF_WORK)/revision_$(1)/stamps/sdc_$(mode).sha256
	$$(call handoff_session,$(1),sdc_$(mode),$$(HANDOFF_OPENROAD),HANDOFF_SDC=$$(HANDOFF_SDC_$(1)_$(mode)))
)

# Constraints for the timing models
# write_timing_model counts a port's driving cell into every arc, so the
# models are written from a copy of each mode's constraints without
# set_driving_cell.
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_WORK)/revision_$(1)/model_$(mode).sdc: $(HANDOFF_DIR)/revision_$(1)/$(TOP)_$(mode).sdc
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@.new
	@if grep -n set_driving_cell $$@.new; then echo "FAIL: $$@ still sets a driving cell"; rm -f $$@.new; exit 1; fi
	@if cmp -s $$@.new $$@; then rm -f $$@.new; touch $$@; else mv -f $$@.new $$@; fi
)

# Timing models, by the router, one mode and corner a session
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_WORK)/revision_$(1)/stamps/model_$(mode)_$(corner).sha256: $(HANDOFF_WORK)/revision_$(1)/model_$(mode).sdc $$(HANDOFF_SPEF_$(1)) FORCE
	$$(call content_stamp,$$(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_WORK)/revision_$(1)/model_$(mode).sdc \
	    $$(filter %_$(corner).spef,$$(HANDOFF_SPEF_$(1))) $$(call handoff_libraries,$(corner)) $(HANDOFF_MODEL_SETTINGS) \
	    flow/handoff.tcl flow/signoff_views.tcl tools/tools.mk)

$(HANDOFF_DIR)/revision_$(1)/$(call handoff_model,$(mode),$(corner)): $(HANDOFF_WORK)/revision_$(1)/stamps/model_$(mode)_$(corner).sha256
	$$(call handoff_session,$(1),model_$(mode)_$(corner),$$(PNR_RUN),HANDOFF_SDC=$(HANDOFF_WORK)/revision_$(1)/model_$(mode).sdc \
	    HANDOFF_MODEL_SETTINGS=$(HANDOFF_MODEL_SETTINGS))
))

# Copy of the GDS
$(HANDOFF_WORK)/revision_$(1)/stamps/gds.sha256: FORCE
	$$(call content_stamp,$$(HANDOFF_LAYOUT_$(1))/final.gds)

$(HANDOFF_DIR)/revision_$(1)/$(TOP).gds: $(HANDOFF_WORK)/revision_$(1)/stamps/gds.sha256
	@mkdir -p $$(@D)
	cp $$(HANDOFF_LAYOUT_$(1))/final.gds $$@

# Read the views back
$(HANDOFF_WORK)/revision_$(1)/stamps/check.sha256: $$(HANDOFF_VIEWS_$(1)) FORCE
	$$(call content_stamp,$$(HANDOFF_VIEWS_$(1)) $$(HANDOFF_SPEF_$(1)) $$(wildcard $$(HANDOFF_REPORT_$(1))) \
	    $$(HANDOFF_LAYOUT_$(1))/final.def $$(HANDOFF_LAYOUT_$(1))/final.gds \
	    $$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF_SDC_$(1)_$(mode))) scripts/check_handoff.tcl flow/signoff_views.tcl)

$(HANDOFF_WORK)/revision_$(1)/check/views.pass: $(HANDOFF_WORK)/revision_$(1)/stamps/check.sha256
	$$(call handoff_check,$(1),views,CHECK_STEP=views)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_WORK)/revision_$(1)/check/timing_$(mode)_$(corner).pass: $(HANDOFF_WORK)/revision_$(1)/stamps/check.sha256
	$$(call handoff_check,$(1),timing_$(mode)_$(corner),CHECK_STEP=timing CHECK_MODE=$(mode) CHECK_CORNER=$(corner) \
	    HANDOFF_MODE_SDC=$$(HANDOFF_SDC_$(1)_$(mode)))
))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_WORK)/revision_$(1)/check/flat_$(mode)_$(corner).pass: $(HANDOFF_WORK)/revision_$(1)/stamps/check.sha256
	$$(call handoff_check,$(1),flat_$(mode)_$(corner),CHECK_STEP=flat CHECK_MODE=$(mode) CHECK_CORNER=$(corner))

$(HANDOFF_WORK)/revision_$(1)/check/model_$(mode)_$(corner).pass: $(HANDOFF_WORK)/revision_$(1)/check/flat_$(mode)_$(corner).pass
	$$(call handoff_check,$(1),model_$(mode)_$(corner),CHECK_STEP=model CHECK_MODE=$(mode) CHECK_CORNER=$(corner) \
	    CHECK_MODEL=$(HANDOFF_DIR)/revision_$(1)/$(call handoff_model,$(mode),$(corner)))
))

HANDOFF_CHECKS_$(1) := $(HANDOFF_WORK)/revision_$(1)/check/views.pass \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/revision_$(1)/check/timing_$(mode)_$(corner).pass)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/revision_$(1)/check/model_$(mode)_$(corner).pass))

handoff-check-$(1): $$(HANDOFF_CHECKS_$(1))
	@echo "PASS: hand-off views of revision $(1) in $(HANDOFF_DIR)/revision_$(1)"

handoff-$(1): handoff-views-$(1) handoff-check-$(1)
endef

$(eval $(call handoff_revision,a))
$(eval $(call handoff_revision,b))
$(eval $(call handoff_revision,125))
$(eval $(call handoff_revision,c))
$(eval $(call handoff_revision,m1))

# The layout flow builds revision A's inputs
$(HANDOFF_WORK)/revision_a/stamps/abstract.sha256: $(FINAL_DB)
$(HANDOFF_WORK)/revision_a/stamps/spef.sha256: $(FINAL_DEF)
$(HANDOFF_WORK)/revision_a/stamps/gds.sha256: $(FINAL_GDS)

# The grade's layout comes from make VARIANT=125 gds, which this file does
# not run, so a missing input stops its views at once.
$(foreach stamp,abstract spef gds,$(HANDOFF_WORK)/revision_125/stamps/$(stamp).sha256): | handoff-inputs-125

handoff-inputs-125:
	@for file in $(addprefix $(HANDOFF_LAYOUT_125)/final.,odb def gds); do \
	    test -s $$file || { echo "FAIL: $$file is missing, build the grade with make VARIANT=125 gds"; exit 1; }; done

# Hold the grade's abstract to revision A's outline and pins
HANDOFF_FOOTPRINT ?= $(HANDOFF_DIR)/revision_a/$(TOP).lef

$(HANDOFF_WORK)/revision_125/stamps/footprint.sha256: $(HANDOFF_DIR)/revision_125/$(TOP).lef $(HANDOFF_FOOTPRINT) FORCE
	$(call content_stamp,$(HANDOFF_DIR)/revision_125/$(TOP).lef $(HANDOFF_FOOTPRINT) scripts/check_handoff.tcl)

$(HANDOFF_WORK)/revision_125/check/footprint.pass: $(HANDOFF_WORK)/revision_125/stamps/footprint.sha256
	$(call handoff_check,125,footprint,CHECK_STEP=footprint HANDOFF_REFERENCE_LEF=$(HANDOFF_FOOTPRINT))

handoff-check-125: $(HANDOFF_WORK)/revision_125/check/footprint.pass

# Revision C's layout comes from make revc, which this file does not run
$(foreach stamp,abstract spef gds,$(HANDOFF_WORK)/revision_c/stamps/$(stamp).sha256): | handoff-inputs-c

handoff-inputs-c:
	@for file in $(addprefix $(HANDOFF_LAYOUT_c)/final.,odb def gds); do \
	    test -s $$file || { echo "FAIL: $$file is missing, build revision C with make revc"; exit 1; }; done

# Hold revision C's abstract to revision A's outline and pins
$(HANDOFF_WORK)/revision_c/stamps/footprint.sha256: $(HANDOFF_DIR)/revision_c/$(TOP).lef $(HANDOFF_FOOTPRINT) FORCE
	$(call content_stamp,$(HANDOFF_DIR)/revision_c/$(TOP).lef $(HANDOFF_FOOTPRINT) scripts/check_handoff.tcl)

$(HANDOFF_WORK)/revision_c/check/footprint.pass: $(HANDOFF_WORK)/revision_c/stamps/footprint.sha256
	$(call handoff_check,c,footprint,CHECK_STEP=footprint HANDOFF_REFERENCE_LEF=$(HANDOFF_FOOTPRINT))

handoff-check-c: $(HANDOFF_WORK)/revision_c/check/footprint.pass

# Metal revision 1's layout comes from make m1, which this file does not run
$(foreach stamp,abstract spef gds,$(HANDOFF_WORK)/revision_m1/stamps/$(stamp).sha256): | handoff-inputs-m1

handoff-inputs-m1:
	@for file in $(addprefix $(HANDOFF_LAYOUT_m1)/final.,odb def gds); do \
	    test -s $$file || { echo "FAIL: $$file is missing, build metal revision 1 with make m1"; exit 1; }; done

# Hold metal revision 1's abstract to revision A's outline and pins
$(HANDOFF_WORK)/revision_m1/stamps/footprint.sha256: $(HANDOFF_DIR)/revision_m1/$(TOP).lef $(HANDOFF_FOOTPRINT) FORCE
	$(call content_stamp,$(HANDOFF_DIR)/revision_m1/$(TOP).lef $(HANDOFF_FOOTPRINT) scripts/check_handoff.tcl)

$(HANDOFF_WORK)/revision_m1/check/footprint.pass: $(HANDOFF_WORK)/revision_m1/stamps/footprint.sha256
	$(call handoff_check,m1,footprint,CHECK_STEP=footprint HANDOFF_REFERENCE_LEF=$(HANDOFF_FOOTPRINT))

handoff-check-m1: $(HANDOFF_WORK)/revision_m1/check/footprint.pass

handoff: handoff-a handoff-b handoff-125 handoff-c handoff-m1

# See the check fail on a model with one arc changed either way and on an SDC
# with a shorter clock period
HANDOFF_BAD := $(HANDOFF_WORK)/tests

# Check revision A's slow model of a mode with the setup of bpm_valid shifted:
# $(1) mode, $(2) shift in ns, $(3) expected difference, as a pattern
define handoff_bad_model
	@echo "test: model check on revision A's slow $(1) model with the setup of bpm_valid shifted by $(2) ns"
	tclsh tests/cases/handoff/shift_arc.tcl $(HANDOFF_DIR)/revision_a/$(call handoff_model,$(1),slow_1p08V_125C) \
	    $(HANDOFF_BAD)/$(call handoff_model,$(1),slow_1p08V_125C) bpm_valid setup_rising $(2)
	@if HANDOFF_REVISION=a HANDOFF_DIR=$(HANDOFF_DIR)/revision_a HANDOFF_WORK=$(HANDOFF_WORK)/revision_a \
	    CHECK_STEP=model CHECK_MODE=$(1) CHECK_CORNER=slow_1p08V_125C CHECK_MODEL=$(HANDOFF_BAD)/$(call handoff_model,$(1),slow_1p08V_125C) \
	    timeout $(HANDOFF_TIMEOUT) $(HANDOFF_OPENROAD) scripts/check_handoff.tcl > $(HANDOFF_BAD)/model_$(1).log 2>&1; then \
	    cat $(HANDOFF_BAD)/model_$(1).log; echo "FAIL: the model check passed a changed arc"; exit 1; fi
	@grep -E "^FAIL" $(HANDOFF_BAD)/model_$(1).log
	@grep -q "^FAIL handoff_a_model_port_$(1)_slow_1p08V_125C bpm_valid setup slack: model .*difference $(3)" $(HANDOFF_BAD)/model_$(1).log \
	    || { tail -5 $(HANDOFF_BAD)/model_$(1).log; echo "FAIL: the model check failed for another reason"; exit 1; }
	@if grep "^FAIL" $(HANDOFF_BAD)/model_$(1).log | grep -v " bpm_valid setup "; then \
	    echo "FAIL: the model check found more than the changed arc"; exit 1; fi
	@echo "PASS: the model check rejects a changed arc in the $(1) model"
endef

# An optimistic arc in the functional model and a pessimistic one in the
# shift model
test-handoff-check: $(HANDOFF_WORK)/revision_a/check/flat_func_slow_1p08V_125C.pass \
    $(HANDOFF_WORK)/revision_a/check/flat_shift_slow_1p08V_125C.pass $(HANDOFF_VIEWS_a)
	@mkdir -p $(HANDOFF_BAD)
	$(call handoff_bad_model,func,-0.1,[+]0[.]1)
	$(call handoff_bad_model,shift,0.02,-0[.]01)
	@echo "test: timing check on revision A's functional SDC with the clk period 0.1 ns shorter"
	@rm -rf $(HANDOFF_BAD)/views && mkdir -p $(HANDOFF_BAD)/views
	@for view in $(abspath $(HANDOFF_VIEWS_a)); do ln -s $$view $(HANDOFF_BAD)/views/; done
	rm $(HANDOFF_BAD)/views/$(TOP)_func.sdc
	sed -f tests/cases/handoff/shorter_period.sed $(HANDOFF_DIR)/revision_a/$(TOP)_func.sdc > $(HANDOFF_BAD)/views/$(TOP)_func.sdc
	@grep -q "^create_clock -name clk -period 9.608000 " $(HANDOFF_BAD)/views/$(TOP)_func.sdc \
	    || { echo "FAIL: the bad SDC has no shorter period"; exit 1; }
	@if HANDOFF_REVISION=a HANDOFF_DIR=$(HANDOFF_BAD)/views HANDOFF_WORK=$(HANDOFF_WORK)/revision_a HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_a) \
	    HANDOFF_REPORT=$(HANDOFF_REPORT_a) HANDOFF_MODE_SDC=$(HANDOFF_SDC_a_func) CHECK_STEP=timing CHECK_MODE=func CHECK_CORNER=slow_1p08V_125C \
	    timeout $(HANDOFF_TIMEOUT) $(HANDOFF_OPENROAD) scripts/check_handoff.tcl > $(HANDOFF_BAD)/timing.log 2>&1; then \
	    cat $(HANDOFF_BAD)/timing.log; echo "FAIL: the timing check passed a changed clock period"; exit 1; fi
	@grep -E "^FAIL" $(HANDOFF_BAD)/timing.log
	@grep -q "^FAIL handoff_a_setup_slack_func_slow_1p08V_125C_ns .*difference -0[.]1" $(HANDOFF_BAD)/timing.log \
	    || { tail -5 $(HANDOFF_BAD)/timing.log; echo "FAIL: the timing check failed for another reason"; exit 1; }
	@echo "PASS: the timing check rejects a changed clock period"

# See the footprint check fail on copies of the grade's abstract with clk
# moved 10 um east and with the outline 0.48 um wider
define handoff_bad_footprint
	@if HANDOFF_REVISION=125 HANDOFF_DIR=$(HANDOFF_BAD)/footprint_$(1) HANDOFF_WORK=$(HANDOFF_BAD) \
	    CHECK_STEP=footprint HANDOFF_REFERENCE_LEF=$(HANDOFF_FOOTPRINT) \
	    timeout $(HANDOFF_TIMEOUT) $(HANDOFF_OPENROAD) scripts/check_handoff.tcl > $(HANDOFF_BAD)/footprint_$(1).log 2>&1; then \
	    cat $(HANDOFF_BAD)/footprint_$(1).log; echo "FAIL: the footprint check passed $(2)"; exit 1; fi
	@grep -E "^FAIL" $(HANDOFF_BAD)/footprint_$(1).log
	@grep -q "^FAIL handoff_125_$(3)" $(HANDOFF_BAD)/footprint_$(1).log \
	    || { tail -5 $(HANDOFF_BAD)/footprint_$(1).log; echo "FAIL: the footprint check failed for another reason"; exit 1; }
	@if grep "^FAIL" $(HANDOFF_BAD)/footprint_$(1).log | grep -v "^FAIL handoff_125_$(3)"; then \
	    echo "FAIL: the footprint check found more than $(2)"; exit 1; fi
	@echo "PASS: the footprint check rejects $(2)"
endef

test-handoff-footprint: $(HANDOFF_DIR)/revision_125/$(TOP).lef $(HANDOFF_FOOTPRINT)
	@rm -rf $(HANDOFF_BAD)/footprint_pin $(HANDOFF_BAD)/footprint_outline
	@mkdir -p $(HANDOFF_BAD)/footprint_pin $(HANDOFF_BAD)/footprint_outline
	@echo "test: footprint check on the grade's abstract with clk moved 10 um east"
	tclsh tests/cases/handoff/move_pin.tcl $< $(HANDOFF_BAD)/footprint_pin/$(TOP).lef clk 10 0
	$(call handoff_bad_footprint,pin,a moved pin,footprint_pins pin clk: )
	@echo "test: footprint check on the grade's abstract with the outline 0.48 um wider"
	sed -f tests/cases/handoff/wider_outline.sed $< > $(HANDOFF_BAD)/footprint_outline/$(TOP).lef
	@grep -q "^  SIZE 2055.36 BY 1470.42 ;" $(HANDOFF_BAD)/footprint_outline/$(TOP).lef \
	    || { echo "FAIL: the bad abstract has no wider outline"; exit 1; }
	$(call handoff_bad_footprint,outline,a wider outline,footprint_size )
