# ============================================================================
# settings.tcl
# Settings of the 1.0 GHz grade, read by every stage
# ============================================================================

# Plain Tcl values only: the set-up script, synthesis and the layout stages
# each read this file and take the names that they use.

# ----------------------------------------------------------------------------
# Set-up
# ----------------------------------------------------------------------------

# Logic is mapped to LVT alone. RVT keeps the special cells (taps, ties,
# fill, clock gates, hold cells) and stays free for the layout's repairs.
set synth_flavours        {R L}
set synth_barred_flavours {R}
set layer_rc_file         fast/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# No gate is clocked by another. Registers behind a gate of the RTL keep
# their enable multiplexers, so the tree loses a level of gates and every
# enable path starts and ends on clocks of nearly the same arrival.
set synth_nested_clock_gates 0

# Built for speed rather than for area at the clock, so that the netlist
# keeps the slack that the tree, the hold cells and the wires take later
set synth_goal   speed
set synth_effort high

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is the base grade's site. The starting utilization is the
# figure that this grade's netlist measured on it (run fast-e), not a
# sizing target, and the floorplan check holds the netlist to it.
set target_utilization    0.5242
set utilization_tolerance 0.005

# ----------------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------------

# Hold delay for SRAM inputs goes on the branches ahead of each select, so
# that no delay cell sits on the pin that the arbitration path shares
set sram_hold_on_branches 1

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------

# Setup at SS in mode func and hold at FF in both modes, in ps, each with the
# largest loss of the stage's 1,000 worst endpoints to sign-off on the trial
# run fast-trial that it must cover. The routed extraction read those
# endpoints 17 ps pessimistic on average, but one lost 28 ps.
set setup_margin(place)  130 ;# room for the tree, the hold cells and the repairs after it, 112.5 ps lost on run fast-trial
set setup_margin(cts)    115 ;# room for the hold cells and routing detours, 68.7 ps lost on run fast-trial
set setup_margin(groute) 45  ;# the repair trades slack for area down to it, 37.7 ps lost on run fast-trial
set setup_margin(route)  30  ;# the routed repair's target, 28.0 ps lost on run fast-trial
set hold_margin(cts)     10  ;# tree-to-sign-off hold loss, none on run fast-trial (gain of 3.5 ps or more)
set hold_margin(groute)  15  ;# global-route-to-sign-off hold loss, 2.4 ps on run fast-trial
set hold_margin(route)   10  ;# routed-to-sign-off hold loss, 2.7 ps on run fast-trial
