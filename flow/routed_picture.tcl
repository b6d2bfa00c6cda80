# ============================================================================
# routed_picture.tcl
# Routed layout picture from the final DEF
# ============================================================================

if {[info exists ::env(PNR_PLATFORM)] && $::env(PNR_PLATFORM) ne ""} {
    source $::env(PNR_PLATFORM)
} else {
    source [file join [file dirname [info script]] .. build tech platform.tcl]
}

read_lef $TECH_LEF
foreach lef $SC_LEFS {
    read_lef $lef
}
read_lef $MACRO_LEF
read_def $::env(PICTURE_DEF)

# Signal wires shown, supply mesh and fill hidden, so that the routing over
# the spine and the channels is visible
save_image -width 2400 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_PNG)
