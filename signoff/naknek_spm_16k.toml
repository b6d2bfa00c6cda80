# ============================================================================
# naknek_spm_16k.toml
# Sign-off configuration of the 16 KB derivative
# ============================================================================

include = ["signoff/naknek_spm_16k.limits.toml", "signoff/naknek_spm_16k.common.toml"]
name    = "naknek_spm_16k"
design  = "16k/design.json"

# CI does not route, so it measures the die for the outline goal on its
# placed design, with -D placed=build/16k/pnr/2_place
[vars]
placed = "build/16k/pnr/naknek_spm_16k.final"

[files]
synth = "build/16k/synth/naknek_spm_16k.v"
def   = "$placed.def"
gds   = "build/16k/pnr/naknek_spm_16k.gds"
