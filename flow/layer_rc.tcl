# ============================================================================
# layer_rc.tcl
# Wire resistance and capacitance before routing
# ============================================================================
#
# Units are the ASAP7 Liberty's: kohm and fF per micron. M2 to M7 are fitted
# by least squares to the sign-off extraction of the routed block, against the
# global router's length of each net on each layer (flow/fit_layer_rc.py, run
# full2). They absorb where the global router's layer use differs from the
# detailed router's, so they are effective values for global-route estimates,
# not wire properties. Vias keep the kit's resistance.

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The kit's fit gives M1 no capacitance. M1 carries only pin stubs here, so
# M2's value is used to avoid counting those stubs as free.
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 2.000e-01
set_layer_rc -layer M2 -resistance 2.585e-02 -capacitance 2.000e-01
set_layer_rc -layer M3 -resistance 2.235e-02 -capacitance 1.152e-01
set_layer_rc -layer M4 -resistance 1.680e-02 -capacitance 1.718e-01
set_layer_rc -layer M5 -resistance 1.795e-02 -capacitance 1.620e-01
set_layer_rc -layer M6 -resistance 1.252e-02 -capacitance 1.631e-01
set_layer_rc -layer M7 -resistance 1.697e-02 -capacitance 1.783e-01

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
