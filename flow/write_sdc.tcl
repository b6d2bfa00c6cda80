# ============================================================================
# write_sdc.tcl
# Portable SDC of the routed block, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set mode      [setting MODE     func]
set corner    [setting CORNER   SS]
set view_dir  [setting VIEW_DIR $root_dir/build/views]
set final_odb $out_dir/$top.final.odb
set spef_file [setting VIEW_SPEF $out_dir/5_route.spef]

switch -- $mode {
    func    { set mode_sdc $sdc_file }
    shift   { set mode_sdc $shift_sdc_file }
    default { error "write_sdc: unknown MODE $mode" }
}
switch -- $corner {
    SS      { set libs $SLOW_LIB_FILES }
    TT      { set libs $TYPICAL_LIB_FILES }
    FF      { set libs $FAST_LIB_FILES }
    default { error "write_sdc: unknown CORNER $corner" }
}
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Routed block at one corner
# ----------------------------------------------------------------------------

# Sign-off times each corner in a session of its own, where at_mean_arrival
# picks the register nearest the mean at that corner alone. One pin for SS
# and FF together left the hclk output slack at SS 13 ps below sign-off,
# mostly through the clock reconvergence credit up to that pin, so each
# corner gets a file of its own.
foreach lib $libs {
    read_liberty $lib
}
read_db $final_odb
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $mode_sdc

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------

# Port delays keep the chosen pin as -reference_pin, a register clock pin of
# the netlist, so the reader adds that pin's own latency from its own tree.
write_sdc -digits 4 $view_dir/$top.$mode.$corner.sdc
