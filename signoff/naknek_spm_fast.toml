# ============================================================================
# naknek_spm_fast.toml
# Sign-off configuration of the 1.0 GHz grade
# ============================================================================

include = ["signoff/naknek_spm_fast.limits.toml", "signoff/naknek_spm.common.toml"]
name    = "naknek_spm_fast"
design  = "fast/design.json"

# CI does not route, so it measures the die for the outline goal on its
# placed design, with -D placed=build/fast/pnr/2_place
[vars]
placed = "build/fast/pnr/naknek_spm.final"

[files]
synth = "build/fast/synth/naknek_spm.v"
def   = "$placed.def"
gds   = "build/fast/pnr/naknek_spm.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/naknek_spm_fast.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/naknek_spm.shift.sdc"]
