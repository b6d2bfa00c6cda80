# ============================================================================
# tools.mk
# Tool names, versions and command lines
# ============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQ_TOOL    := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Script words: platform.tcl, RTL file list, SDC, output folder, threads and
# the NUM_TAGS override. The SDC sources the sign-off helper from /opt/signoff.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Closing notes of a run: cells, area, slack, and whether the clock was met
SYNTH_NOTES  := FLOW-04[0-2]

# An ECO's delta logic. Words: platform.tcl, SDC, output folder, threads,
# top module and RTL files.
DELTA_SYNTH_SCRIPT := tools/delta_synth.tcl
DELTA_SYNTH_RUN     = $(SYNTH_TOOL) $(DELTA_SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Words: platform.tcl, output folder, netlist, hints folder, threads, wall
# budget in seconds, NUM_TAGS or "-", RTL files. Writes the reference and the
# job, runs the checker and passes on its exit code.
EQ_SCRIPT := tools/eq.tcl
EQ_RUN     = tclsh $(EQ_SCRIPT)

# Two netlists against each other. Words: platform.tcl, output folder,
# golden netlist, candidate netlist, threads, wall budget in seconds.
EQ_NETLISTS_SCRIPT := tools/eq_netlists.tcl
EQ_NETLISTS_RUN     = tclsh $(EQ_NETLISTS_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route, simulation
# ----------------------------------------------------------------------------

PNR_RUN = $(PNR_TOOL) -exit
SIM_RUN = $(SIM_TOOL) sim

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQ_TOOL) --version
