# ============================================================================
# picture.tcl
# Placed layout picture from the DEF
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

# Nets hidden, grid included, so that cells and SRAMs show. Cells are drawn
# only from about 2,000 pixels across; the make rule scales the image down.
save_image -width 2400 -display_option {Nets/* false} $::env(PICTURE_PNG)
