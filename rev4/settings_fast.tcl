# ============================================================================
# settings_fast.tcl
# Settings of revision 4 of the 1.0 GHz grade, read by every stage
# ============================================================================

# The grade's settings, with the wire table and the stage margins of its
# revision 4 layout in their place. Plain Tcl values only.
source fast/settings.tcl

# ----------------------------------------------------------------------------
# Set-up
# ----------------------------------------------------------------------------

# The wire table fitted to this configuration's revision 4 layout
set layer_rc_file rev4/layer_rc_fast.tcl

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------

# Setup at SS in mode func and hold at FF in both modes, in ps. Each reason
# gives the largest loss of the stage's 1,000 worst endpoints to sign-off on
# run release-1.5's revision 4 layout; the global-route loss was measured
# again on that layout with this file's wire table (run rc-trial-fast).
set setup_margin(place)  130 ;# room for the tree, the hold cells and the repairs after it, 133.4 ps lost on run release-1.5
set setup_margin(cts)    115 ;# room for the hold cells and routing detours, 108.6 ps lost on run release-1.5
set setup_margin(groute) 45  ;# the repair trades slack for area down to it, 32.7 ps lost on run rc-trial-fast
set setup_margin(route)  30  ;# the routed repair's target, 19.7 ps lost on run release-1.5
set hold_margin(cts)     10  ;# tree-to-sign-off hold loss, at most 0.7 ps on run release-1.5
set hold_margin(groute)  15  ;# global-route-to-sign-off hold loss, at most 2.7 ps on run rc-trial-fast
set hold_margin(route)   10  ;# routed-to-sign-off hold loss, at most 1.3 ps on run release-1.5
