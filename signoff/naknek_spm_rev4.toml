# ============================================================================
# naknek_spm_rev4.toml
# Sign-off configuration of the 32 KB block, revision 4
# ============================================================================

include = ["signoff/naknek_spm.limits.toml", "signoff/naknek_spm.common.toml", "signoff/naknek_spm.modes.toml"]
name    = "naknek_spm-rev4"
design  = "rev4/design.json"

# CI does not route, so it measures the die for the outline goal on its
# placed design, with -D placed=build/rev4/base/pnr/2_place
[vars]
placed = "build/rev4/base/pnr/naknek_spm.final"

[files]
synth = "build/rev4/base/synth/naknek_spm.v"
def   = "$placed.def"
gds   = "build/rev4/base/pnr/naknek_spm.gds"
