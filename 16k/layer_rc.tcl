# ============================================================================
# layer_rc.tcl
# Derivative wire resistance and capacitance before routing
# ============================================================================
#
# Units are the ASAP7 Liberty's: kohm and fF per micron. M2 to M7 and the
# vias are fitted to the sign-off extraction of the derivative's run 16k-5,
# against each net's global-route length on each layer and its global-route
# via count, by least squares on the relative error of nets of 10 um and more
# (flow/fit_layer_rc.py). They are effective values for global-route
# estimates, not wire properties: the global router puts more wire on M3
# than the detailed router, counts short nets in whole routing cells, and
# counts fewer vias than the routed nets have. The fit gives all vias one
# factor, 1.48 times the kit's resistance, which each via layer takes here.

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The kit's fit gives M1 no capacitance. M1 carries only pin stubs here, so
# M2's value is used to avoid counting those stubs as free.
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.199e-01
set_layer_rc -layer M2 -resistance 1.991e-02 -capacitance 1.199e-01
set_layer_rc -layer M3 -resistance 2.304e-02 -capacitance 1.045e-01
set_layer_rc -layer M4 -resistance 1.690e-02 -capacitance 1.565e-01
set_layer_rc -layer M5 -resistance 1.727e-02 -capacitance 1.599e-01
set_layer_rc -layer M6 -resistance 1.140e-02 -capacitance 1.678e-01
set_layer_rc -layer M7 -resistance 1.503e-02 -capacitance 1.638e-01

# Power-only layers. The grid's drop analysis stops on a layer without
# resistance (PSM-0021), and the kit gives M8 and M9 none.
set_layer_rc -layer M8 -resistance 8.40e-03
set_layer_rc -layer M9 -resistance 8.90e-03

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

set_layer_rc -via V1 -resistance 2.547e-02
set_layer_rc -via V2 -resistance 2.547e-02
set_layer_rc -via V3 -resistance 2.547e-02
set_layer_rc -via V4 -resistance 1.747e-02
set_layer_rc -via V5 -resistance 1.747e-02
set_layer_rc -via V6 -resistance 1.214e-02
set_layer_rc -via V7 -resistance 1.214e-02
set_layer_rc -via V8 -resistance 9.329e-03

# ----------------------------------------------------------------------------
# Estimates before global routing
# ----------------------------------------------------------------------------

# Signal wires keep the kit's fitted mean over M2 to M7. Clock wires are
# estimated on M5, where the tree is routed; the kit's clock figure
# (51 ohm/um) is nearly three times M5's resistance.
set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01
set_wire_rc -clock -layer M5
