# ============================================================================
# naknek_spm_fast_rev4.toml
# Sign-off configuration of the 1.0 GHz grade, revision 4
# ============================================================================

include = ["signoff/naknek_spm_fast.limits.toml", "signoff/naknek_spm.common.toml"]
name    = "naknek_spm_fast-rev4"
design  = "rev4/design_fast.json"

# CI does not route, so it measures the die for the outline goal on its
# placed design, with -D placed=build/rev4/fast/pnr/2_place
[vars]
placed = "build/rev4/fast/pnr/naknek_spm.final"

[files]
synth = "build/rev4/fast/synth/naknek_spm.v"
def   = "$placed.def"
gds   = "build/rev4/fast/pnr/naknek_spm.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/naknek_spm_fast.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/naknek_spm.shift.sdc"]
