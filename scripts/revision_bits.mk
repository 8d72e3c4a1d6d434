# Revision bits of the 125 MHz grade

.PHONY: check-revision-bits check-revision-bits-synth check-revision-bits-final test-revision-bits

ifeq ($(VARIANT),125)

# ID bits 3:0 as the grade is released (0x46424531)
REVISION_BITS_VALUE := 0x1

REVISION_BITS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
REVISION_BITS_LIBERTY = $(REVISION_BITS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
        $(REVISION_BITS_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
REVISION_BITS_DIR = $(CHECKS)/revision_bits
REVISION_BITS_CHECK = python3 scripts/check_revision_bits.py --value $(REVISION_BITS_VALUE) $(addprefix --liberty ,$(REVISION_BITS_LIBERTY))

# Check one netlist and keep its log: $(1) netlist, $(2) log name
revision_bits_run = mkdir -p $(REVISION_BITS_DIR); \
    $(REVISION_BITS_CHECK) $(1) > $(REVISION_BITS_DIR)/$(2).log 2>&1; status=$$?; \
    cat $(REVISION_BITS_DIR)/$(2).log; \
    if [ $$status -ne 0 ] && ! grep -q "^FAIL check_revision_bits" $(REVISION_BITS_DIR)/$(2).log; then \
        echo "FAIL check_revision_bits could not run on $(1), exit $$status"; fi

check-revision-bits-synth: $(SYNTH_NETLIST)
	@$(call revision_bits_run,$(SYNTH_NETLIST),synth); exit $$status

check-revision-bits-final: $(FINAL_NETLIST)
	@$(call revision_bits_run,$(FINAL_NETLIST),final); exit $$status

# Check both netlists, and fail at the end
check-revision-bits: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	@failed=""; \
	$(call revision_bits_run,$(SYNTH_NETLIST),synth); [ $$status -eq 0 ] || failed="$$failed synthesized"; \
	$(call revision_bits_run,$(FINAL_NETLIST),final); [ $$status -eq 0 ] || failed="$$failed final"; \
	if [ -n "$$failed" ]; then echo "FAIL check_revision_bits in the$$failed netlist"; exit 1; fi

# See the check fail on the synthesized netlist with a tie cell removed, and
# with a bit folded to a constant
REVISION_BITS_TESTS = $(CHECKS)/tests/revision_bits

test-revision-bits: $(SYNTH_NETLIST)
	@mkdir -p $(REVISION_BITS_TESTS)
	@echo "test: revision bits on $(SYNTH_NETLIST)"
	@$(REVISION_BITS_CHECK) $(SYNTH_NETLIST) > $(REVISION_BITS_TESTS)/good.log 2>&1 \
	    || { cat $(REVISION_BITS_TESTS)/good.log; echo "FAIL: the revision bit check fails on the good netlist"; exit 1; }
	@failed=""; \
	for case in remove fold; do \
	    case $$case in \
	        remove) expected='^FAIL check_revision_bits bit 2: u_access_port.gen_revision_bit\[2\].u_bit.u_tie_low is missing' ;; \
	        fold) expected='^FAIL check_revision_bits bit 1: neither tie cell has a load, so the bit was folded to a constant' ;; \
	    esac; \
	    echo "test: revision bits on a copy with the case '$$case'"; \
	    python3 tests/cases/revision_bits/spoil.py $$case $(SYNTH_NETLIST) $(REVISION_BITS_TESTS)/$$case.v || { failed="$$failed $$case"; continue; }; \
	    if $(REVISION_BITS_CHECK) $(REVISION_BITS_TESTS)/$$case.v > $(REVISION_BITS_TESTS)/$$case.log 2>&1; then \
	        echo "FAIL: the revision bit check passed the case '$$case'"; failed="$$failed $$case"; \
	    elif grep -E "$$expected" $(REVISION_BITS_TESTS)/$$case.log; then \
	        echo "PASS: the revision bit check rejects the case '$$case'"; \
	    else \
	        grep -E "^FAIL" $(REVISION_BITS_TESTS)/$$case.log; \
	        echo "FAIL: the revision bit check failed the case '$$case' for another reason"; failed="$$failed $$case"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: test-revision-bits,$$failed"; exit 1; fi
	@echo "PASS: the revision bit check rejects a missing tie cell and a folded bit"

else
check-revision-bits-synth check-revision-bits-final:
	@echo "FAIL: $@ runs on the 125 MHz grade, so call it with VARIANT=125"; exit 1
endif
