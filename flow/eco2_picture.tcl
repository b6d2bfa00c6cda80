# ============================================================================
# eco2_picture.tcl
# ECO 2 resized and swapped cells on the routed block
# ============================================================================

source [file join [file dirname [info script]] .. build tech platform.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEFS {
    read_lef $lef
}
read_lef $MACRO_LEF
read_def $::env(PICTURE_DEF)

# Cells one size down in the first highlight colour, cells swapped to RVT
# in place in the second
set block [ord::get_db_block]
foreach {file group} [list $::env(PICTURE_RESIZED) 0 $::env(PICTURE_SWAPPED) 1] {
    set handle [open $file]
    while {[gets $handle name] >= 0} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco2_picture: no instance $name"
        }
        gui::highlight_inst $name $group
    }
    close $handle
}
save_image -width 1800 -area {0 0 240.57 160.38} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Instances/StdCells/*} false} \
    -display_option {{Blockages/*} false} \
    -display_option {{Tracks/*} false} \
    $::env(PICTURE_PNG)
