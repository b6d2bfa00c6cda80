# ============================================================================
# layer_rc.tcl
# Derivative wire resistance and capacitance before routing
# ============================================================================
#
# Units are the ASAP7 Liberty's: kohm and fF per micron. M2 to M7 are fitted
# to the sign-off extraction of the derivative's trial layout (run
# 16k-trial), against each net's global-route length on each layer, by least
# squares on the relative error of nets of 10 um and more
# (flow/fit_layer_rc.py). They are effective values for global-route
# estimates, not wire properties: the global router puts more wire on M3
# than the detailed router, and counts short nets in whole routing cells.
# Vias keep the kit's resistance.

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The kit's fit gives M1 no capacitance. M1 carries only pin stubs here, so
# M2's value is used to avoid counting those stubs as free.
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.173e-01
set_layer_rc -layer M2 -resistance 1.974e-02 -capacitance 1.173e-01
set_layer_rc -layer M3 -resistance 2.297e-02 -capacitance 1.066e-01
set_layer_rc -layer M4 -resistance 1.711e-02 -capacitance 1.545e-01
set_layer_rc -layer M5 -resistance 1.787e-02 -capacitance 1.580e-01
set_layer_rc -layer M6 -resistance 1.110e-02 -capacitance 1.685e-01
set_layer_rc -layer M7 -resistance 1.484e-02 -capacitance 1.619e-01

# Power-only layers. The grid's drop analysis stops on a layer without
# resistance (PSM-0021), and the kit gives M8 and M9 none.
set_layer_rc -layer M8 -resistance 8.40e-03
set_layer_rc -layer M9 -resistance 8.90e-03

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

set_layer_rc -via V1 -resistance 1.72e-02
set_layer_rc -via V2 -resistance 1.72e-02
set_layer_rc -via V3 -resistance 1.72e-02
set_layer_rc -via V4 -resistance 1.18e-02
set_layer_rc -via V5 -resistance 1.18e-02
set_layer_rc -via V6 -resistance 8.20e-03
set_layer_rc -via V7 -resistance 8.20e-03
set_layer_rc -via V8 -resistance 6.30e-03

# ----------------------------------------------------------------------------
# Estimates before global routing
# ----------------------------------------------------------------------------

# Signal wires keep the kit's fitted mean over M2 to M7. Clock wires are
# estimated on M5, where the tree is routed; the kit's clock figure
# (51 ohm/um) is nearly three times M5's resistance.
set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01
set_wire_rc -clock -layer M5
