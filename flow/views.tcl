# ============================================================================
# views.tcl
# Hand-off abstract and timing model of the routed block
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

# VIEW_KIND is lef, or the corner (SS, TT or FF) of one timing model. Each
# corner is written in a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output delays.
set view_kind  [setting VIEW_KIND lef]
set view_dir   [setting VIEW_DIR  $root_dir/build/views]
set view_sdc   [setting VIEW_SDC  $view_dir/naknek_spm.func.sdc]
set final_odb  $out_dir/naknek_spm.final.odb
set spef_file  $out_dir/5_route.spef

file mkdir $view_dir

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# The M7 blockages that kept the router off the reserved tracks are taken
# out, and shapes grow by one spacing only, so that those tracks stay open
# to the tile mesh above the block.
if {$view_kind eq "lef"} {
    read_physical_views
    read_db $final_odb
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef -bloat_factor 1 $view_dir/naknek_spm.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

switch -- $view_kind {
    SS      { set libs $SLOW_LIB_FILES }
    TT      { set libs $TYPICAL_LIB_FILES }
    FF      { set libs $FAST_LIB_FILES }
    default { error "views: unknown VIEW_KIND $view_kind" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $final_odb
read_spef $spef_file

# The model's SDC has no set_driving_cell, which would add the driver's delay
# to every arc and hide hold at the top.
set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -library_name naknek_spm_$view_kind $view_dir/naknek_spm_$view_kind.lib
