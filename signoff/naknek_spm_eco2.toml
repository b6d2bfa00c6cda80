# ============================================================================
# naknek_spm_eco2.toml
# ECO 2 sign-off configuration
# ============================================================================

include = ["signoff/naknek_spm.limits.toml", "signoff/naknek_spm.common.toml", "signoff/naknek_spm.modes.toml"]
name    = "naknek_spm-eco2"
design  = "eco/eco2/design.json"

# Revision 2 RTL and its synthesis: ECO 2 changes no function
[files]
synth = "build/eco1/synth/naknek_spm.v"
def   = "build/eco2/pnr/naknek_spm.final.def"
gds   = "build/eco2/pnr/naknek_spm.gds"

# ----------------------------------------------------------------------------
# Start and frozen items
# ----------------------------------------------------------------------------

# ECO 1's layout as the flow rebuilds it. Hold buffers that the extracted
# layout does not need are removed; every other cell stays where it is,
# some one size down or on RVT. Fill is removed and laid again, and the
# check leaves it out.
[frozen]
start  = "build/eco1/pnr/naknek_spm.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["hold*"]
reason = "hold buffers that meet the routed hold margin without their delay, timed with the chain out at every corner and mode, are removed"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

# Release 1.1's 74.646 mW less half the expected saving of 0.0694 mW, and
# its 8,863.46 um2 less half the expected 186.8 um2 (run record ECO 2:
# Power and Area Recovery, section 2)
[[goal]]
figure = "power_mw"
max    = 74.611

[[goal]]
figure = "cell_area_um2"
max    = 8770.0

# The ECO adds no cell: removals and swaps only, and the repair stage acts
# only where the ECO stage leaves a margin broken
[[goal]]
figure = "cells_added"
max    = 0
