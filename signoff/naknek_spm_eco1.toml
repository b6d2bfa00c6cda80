# ============================================================================
# naknek_spm_eco1.toml
# ECO 1 sign-off configuration
# ============================================================================

include = ["signoff/naknek_spm.limits.toml", "signoff/naknek_spm.common.toml", "signoff/naknek_spm.modes.toml"]
name    = "naknek_spm-eco1"
design  = "eco/eco1/design.json"

[files]
synth = "build/eco1/synth/naknek_spm.v"
def   = "build/eco1/pnr/naknek_spm.final.def"
gds   = "build/eco1/pnr/naknek_spm.gds"

# ----------------------------------------------------------------------------
# Start and frozen items
# ----------------------------------------------------------------------------

# Release 1.0's layout as the flow rebuilds it. Fill is removed for the edit
# and laid again: gaps that the edit left alone get the same fill cells under
# the same names, and fill where new cells now stand is replaced. The check
# leaves fill out. The 20 new flops join existing clk leaves.
[frozen]
start  = "build/pnr/naknek_spm.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.park_count*"]
reason = "the new count flops and marks are added sinks of existing clk leaves"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

# Twice the estimate of 250 added cells (Naknek-SPM Specification, section 8.3)
[[goal]]
figure = "cells_added"
max    = 500
