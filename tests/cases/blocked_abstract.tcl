# ============================================================================
# blocked_abstract.tcl
# LEF abstract with every used layer blocked over the die
# ============================================================================

source [file join [file dirname [info script]] .. .. flow pnr_setup.tcl]

set target_lef [setting BLOCKED_LEF $root_dir/build/views/check/blocked.lef]

read_physical_views
read_db $out_dir/$top.final.odb
file mkdir [file dirname $target_lef]
write_abstract_lef -bloat_occupied_layers $target_lef
