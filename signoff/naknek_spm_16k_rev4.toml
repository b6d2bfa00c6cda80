# ============================================================================
# naknek_spm_16k_rev4.toml
# Sign-off configuration of the 16 KB derivative, revision 4
# ============================================================================

include = ["signoff/naknek_spm_16k.limits.toml", "signoff/naknek_spm_16k.common.toml"]
name    = "naknek_spm_16k-rev4"
design  = "rev4/design_16k.json"

# CI does not route, so it measures the die for the outline goal on its
# placed design, with -D placed=build/rev4/16k/pnr/2_place
[vars]
placed = "build/rev4/16k/pnr/naknek_spm_16k.final"

[files]
synth = "build/rev4/16k/synth/naknek_spm_16k.v"
def   = "$placed.def"
gds   = "build/rev4/16k/pnr/naknek_spm_16k.gds"
