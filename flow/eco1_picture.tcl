# ============================================================================
# eco1_picture.tcl
# ECO 1 cells highlighted on the routed block
# ============================================================================

source [file join [file dirname [info script]] .. build tech platform.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEFS {
    read_lef $lef
}
read_lef $MACRO_LEF
read_def $::env(PICTURE_DEF)

# The delta's cells, its tap buffers and the new flops, over the part of
# the block that holds them and the core ports' flags
foreach pattern {eco1_* u_regs.park_count*} {
    select -type Inst -name $pattern -highlight 0
}
save_image -width 1800 -area {20 45 160 140} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Instances/StdCells/*} false} \
    -display_option {{Blockages/*} false} \
    -display_option {{Tracks/*} false} \
    $::env(PICTURE_PNG)
