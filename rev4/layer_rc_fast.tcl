# ============================================================================
# layer_rc_fast.tcl
# Revision 4 of the 1.0 GHz grade: wire resistance and capacitance before routing
# ============================================================================
#
# Units are the ASAP7 Liberty's: kohm and fF per micron. The capacitances
# of M2 to M7 are fitted to the sign-off extraction of this configuration's
# revision 4 layout of run release-1.5, against each net's global-route
# length on each layer, for nets of 10 um and more (flow/fit_layer_rc.py
# --weight sqrt, each net's error divided by the square root of its
# capacitance). The relative weights of release 1.0's table let the short
# nets set the fit, which left the total capacitance of those nets 13.5 to
# 14% low and the global-route slack of the 1,000 worst sign-off endpoints
# 15 to 18 ps optimistic on average. Resistances are release 1.0's table
# (run full3); vias keep the kit's. They are effective values for
# global-route estimates, not wire properties.

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The kit's fit gives M1 no capacitance. M1 carries only pin stubs here, so
# it keeps the M2 value of release 1.0's table rather than count them free.
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.236e-01
set_layer_rc -layer M2 -resistance 1.977e-02 -capacitance 1.4554e-01
set_layer_rc -layer M3 -resistance 2.340e-02 -capacitance 1.1117e-01
set_layer_rc -layer M4 -resistance 1.675e-02 -capacitance 1.6632e-01
set_layer_rc -layer M5 -resistance 1.796e-02 -capacitance 1.6537e-01
set_layer_rc -layer M6 -resistance 1.126e-02 -capacitance 1.6931e-01
set_layer_rc -layer M7 -resistance 1.474e-02 -capacitance 1.7564e-01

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
