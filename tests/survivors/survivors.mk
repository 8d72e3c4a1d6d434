# Proofs of the mutants that sign-off leaves alive

SURVIVORS := $(or $(BUILD),build)/survivors
SURVIVORS_125 := build/survivors_125
SURVIVORS_M1 := build/m1/survivors

.PHONY: prove-survivors prove-survivors-revc test-prove-survivors test-prove-survivors-revc \
        prove-survivors-125 test-prove-survivors-125 prove-survivors-m1 test-prove-survivors-m1

prove-survivors:
	tclsh tests/survivors/prove.tcl good $(SURVIVORS)

# The same proofs on revision C's patched RTL, whose mutation run leaves the
# same three mutations alive (numbered 24, 95 and 100 in its draw), in files
# that its patch does not change
prove-survivors-revc: $(REVC_SRC)/applied
	tclsh tests/survivors/prove.tcl good $(REVC_DIR)/survivors $(REVC_DESIGN_FILE)

# The same proofs on the grade's RTL, with its define
# Its draw numbers the three mutations 24, 95 and 101.
prove-survivors-125:
	tclsh tests/survivors/prove.tcl good $(SURVIVORS_125) design_125.json

# The same proofs on metal revision 1's patched copies of the grade's RTL
prove-survivors-m1: build/m1/src/applied
	tclsh tests/survivors/prove.tcl good $(SURVIVORS_M1) design_125_m1.json

# Each proof on a mutant that changes an output, which it must reject
test-prove-survivors:
	tclsh tests/survivors/prove.tcl bad $(SURVIVORS)

# The same bad mutants on revision C's patched copies
test-prove-survivors-revc: $(REVC_SRC)/applied
	tclsh tests/survivors/prove.tcl bad $(REVC_DIR)/survivors $(REVC_DESIGN_FILE)

# The same bad mutants on the grade's RTL and on metal revision 1's copies
test-prove-survivors-125:
	tclsh tests/survivors/prove.tcl bad $(SURVIVORS_125) design_125.json

test-prove-survivors-m1: build/m1/src/applied
	tclsh tests/survivors/prove.tcl bad $(SURVIVORS_M1) design_125_m1.json
