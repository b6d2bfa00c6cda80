# ============================================================================
# naknek_spm.toml
# Naknek-SPM sign-off configuration
# ============================================================================

include = ["signoff/naknek_spm.limits.toml", "signoff/naknek_spm.common.toml", "signoff/naknek_spm.modes.toml"]
design  = "design.json"

# CI does not route, so it measures the frozen die for the outline goal on
# its placed design, with -D placed=build/pnr/2_place
[vars]
placed = "build/pnr/naknek_spm.final"

[files]
synth = "build/synth/naknek_spm.v"
def   = "$placed.def"
gds   = "build/pnr/naknek_spm.gds"
