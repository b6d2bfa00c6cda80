# ============================================================================
# settings.tcl
# Settings of the 16 KB derivative, read by every stage
# ============================================================================

# Plain Tcl values only: the set-up script, synthesis and the layout stages
# each read this file and take the names that they use.

# ----------------------------------------------------------------------------
# Set-up
# ----------------------------------------------------------------------------

set macro_name    fakeram7_128x64
set layer_rc_file 16k/layer_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Frozen with revision 3. Two outline steps on the trial netlist's areas
# (run 16k-trial) gave a 3:2 die of 192.780 x 128.520 um at 52.10%. The width
# was then taken 11 sites narrower, to the nearest width that matches
# release 1.0's die modulo 0.192 um, the common period of the M5 and M7
# tracks. A mirrored copy then has its reserved M7 stripes and its M5 pins
# on the tile's tracks with the same second M5 pattern as the 32 KB block;
# at 192.780 um its pins missed both patterns by 6 nm. A resynthesis keeps
# this outline, and the floorplan check fails when the starting utilization
# leaves its tolerance.
set die_width             192.186
set die_height            128.520
set target_utilization    0.52
set utilization_tolerance 0.005
set aspect_ratio          1.5

# Two rows of eight half-height SRAMs around the spine. The minimum core
# holds eight SRAMs and four 12 um channels across, and two SRAM rows
# around a 44 um spine. Channels of channel_width are kept only where the
# row ends then get 15 um each, so the frozen core's spare width all goes
# into four 13.662 um channels.
set min_core_width        182.0
set min_core_height       88.0
set channel_width         20.0
set macro_halo            2.0

# ----------------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------------

# Hold delay for SRAM inputs goes on the branches ahead of each select, so
# that no delay cell sits on the pin that the arbitration path shares
set sram_hold_on_branches 1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 straps at twice the base grid's density. Each SRAM takes its supply
# through 29 M4 stripes a rail, half the base macro's 56, so the current of
# each M5 strap and M4 to M5 via over an SRAM row is brought back to the
# base grid's figure.
set m5_groups 2

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------

# Setup at SS in mode func and hold at FF in both modes, in ps, each with the
# largest loss of the stage's 1,000 worst endpoints to sign-off on the trial
# run 16k-trial, which ran with the base grade's margins
set setup_margin(place)  135 ;# room for the tree, the hold cells and the repairs after it, 130.4 ps lost on run 16k-trial
set setup_margin(cts)    115 ;# room for the hold cells and routing detours, 36.9 ps lost on run 16k-trial
set setup_margin(groute) 40  ;# the repair trades slack for area down to it, 37.5 ps lost on run 16k-trial
set setup_margin(route)  30  ;# the routed repair's target, 24.4 ps lost on run 16k-trial
set hold_margin(cts)     10  ;# tree-to-sign-off hold loss, 1.4 ps on run 16k-trial
set hold_margin(groute)  15  ;# global-route-to-sign-off hold loss, 2.1 ps on run 16k-trial
set hold_margin(route)   10  ;# routed-to-sign-off hold loss, 2.4 ps on run 16k-trial
