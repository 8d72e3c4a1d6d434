# Proofs of the mutants that sign-off leaves alive

SURVIVORS := $(or $(BUILD),build)/survivors

.PHONY: prove-survivors test-prove-survivors

prove-survivors:
	tclsh tests/survivors/prove.tcl good $(SURVIVORS)

# Each proof on a mutant that changes an output, which it must reject
test-prove-survivors:
	tclsh tests/survivors/prove.tcl bad $(SURVIVORS)
