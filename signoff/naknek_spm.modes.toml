# ============================================================================
# naknek_spm.modes.toml
# Modes of the 850 MHz grade
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/naknek_spm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/naknek_spm.shift.sdc"]
