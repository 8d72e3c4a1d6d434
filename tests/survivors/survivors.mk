# Proofs of the mutants that sign-off leaves alive

SURVIVORS := $(or $(BUILD),build)/survivors

.PHONY: prove-survivors prove-survivors-revc test-prove-survivors test-prove-survivors-revc

prove-survivors:
	tclsh tests/survivors/prove.tcl good $(SURVIVORS)

# The same proofs on revision C's patched RTL, whose mutation run leaves the
# same three mutations alive (numbered 24, 95 and 100 in its draw), in files
# that its patch does not change
prove-survivors-revc: $(REVC_SRC)/applied
	tclsh tests/survivors/prove.tcl good $(REVC_DIR)/survivors $(REVC_DESIGN_FILE)

# Each proof on a mutant that changes an output, which it must reject
test-prove-survivors:
	tclsh tests/survivors/prove.tcl bad $(SURVIVORS)

# The same bad mutants on revision C's patched copies
test-prove-survivors-revc: $(REVC_SRC)/applied
	tclsh tests/survivors/prove.tcl bad $(REVC_DIR)/survivors $(REVC_DESIGN_FILE)
