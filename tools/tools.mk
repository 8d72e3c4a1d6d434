# Tool commands and their rules

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Versions, as the tools print them
tool_versions = for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version | head -1; done

# Synthesis script: output folder, constraints, RTL files
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place-and-route sessions, pinned at four threads
PNR_THREADS := 4
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# Router settings read by the sessions that write timing models
PNR_MODEL_SETTINGS := tools/timing_model.tcl

# Router hooks that flow/setup.tcl sources in every layout stage
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Four-state simulation
SIM_RUN = $(SIM) sim

# Four-state run of a file list on four threads, with the cells' specify
# blocks off so that a netlist runs with zero delays. The script that runs it
# fills in {files} and {top}.
SIM_FOUR_STATE = $(SIM) sim --threads 4 -nospecify --seed 1 -f {files} --top {top}

# Equivalence of a netlist with the RTL: netlist, work folder, synthesis stages, RTL files
EQUIV_RUN = tools/equiv.sh

# Equivalence of revision B's netlist with revision A's: reference, netlist, work folder
REVB_EQUIV_RUN = tools/revb_equiv.sh

# Stop on a constraint line that synthesis could not apply (SDC-002), such as a
# name that matches nothing, because the layout would then time that path wrongly
SYNTH_STOPS := SDC-002

# Synthesize and check the log: $(1) output folder, $(2) constraints, $(3) RTL files, $(4) options
define synth_run
	@mkdir -p $(1)
	@echo "synthesis: $(words $(3)) RTL files into $(1)"
	$(SYNTH_RUN) $(abspath $(1)) $(abspath $(2)) $(abspath $(3)) $(4) > $(1)/synth.log 2>&1 \
	    || { tail -30 $(1)/synth.log; echo "FAIL: synthesis, see $(1)/synth.log"; exit 1; }
	@grep -E "FLOW-040|FLOW-042|^cells|^area|^worst slack" $(1)/synth.log || true
	@if grep -E "$(SYNTH_STOPS)" $(1)/synth.log; then \
	    echo "FAIL: synthesis could not apply every constraint line, see $(1)/synth.log"; exit 1; fi
endef
