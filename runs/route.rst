.. ==========================================================================
.. route.rst
.. Global and detailed routing of the clock-tree database
.. ==========================================================================

==================
Routing Runs
==================

1. Purpose
==========

The routing stage takes ``3_cts`` through global routing, repair on global
routes, fill and detailed routing, and times the result on extracted
parasitics at SS and FF. Signals use M2 to M7; the M7 stripes of the tile
mesh are routing blockages and M8 and M9 carry only the supply mesh.

2. First Run: Fill Stopped
==========================

Global routing and its repair completed, and the run stopped when the fill
cells were placed:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for LVTN.

The fill list of the technology set-up holds only RVT cells, and a gap
between two LVT cells takes a filler of the same implant. The stage now
offers the fill list in every flavour of the set-up (R, L and SL).

3. Second Run
=============

3.1 Global route
----------------

The first global route overflowed on 1,803 gcell edges, and the router's
extra rounds removed all of it (final congestion 0 on every layer, usage
20.5%). M4 is the fullest layer at 29.5%. Timing on global routes before
repair missed setup at SS by 6.3 ps on two ends (TNS -11.5 ps) and hold at
FF by 6.7 ps (TNS -38.7 ps); the repair added 1,990 hold buffers and
resized 5,223 cells, and left every corner met.

3.2 Detailed route
------------------

Fill was placed before detailed routing, since decap cells placed after it
can break spacing to the wires. Detailed routing with 8 threads ended with
no violations in 12.5 s. ``check_antennas`` reports nothing, as the kit has
no antenna rules. A scan of the final DEF found none of the 8,703 M7 signal
segments over a reserved stripe, and no signal wire or via on M8 or M9.

3.3 Figures
-----------

The setup and hold slack of each stage is listed below. Placement is timed
with ideal clocks at SS only; the later stages with propagated clocks, and
the routed stage on extracted parasitics (the kit's one RC rule set for both
corners).

=====================  ==========  ==========  ==========  ==========
Stage                  SS setup    SS hold     FF setup    FF hold
=====================  ==========  ==========  ==========  ==========
placement              +101.6      -6.5        n/a         n/a
clock tree             +35.2       +15.4       +327.2      +7.3
global route, before   -6.3        +1.9        +332.4      -6.7
global route, after    +75.6       +35.5       +334.5      +10.8
detailed route         +97.3       +27.1       +352.3      +8.2
=====================  ==========  ==========  ==========  ==========

All values are WNS in ps of the functional mode; TNS is zero at every
corner after each repair. Standard-cell and SRAM area is 20,225 um2 (55% of
the core); 63,331 standard cells with fill and taps left out, none of them
SLVT. This layout went to the sign-off run ``full1``.

4. Third Run: After Sign-off
============================

The sign-off run asked for port buffers, a buffered ``test_mode`` net and
hold in the shift mode (see the sign-off record). The clock tree and routing
stages were changed for these and the whole flow was run again. Global
routing first overflowed on 3,060 gcell edges and again ended with none
(usage 20.7%, M4 30.0%); detailed routing ended with no violations in
18.9 s. The M7 stripe scan again found no signal segment over a stripe
among 9,121, and nothing on M8 or M9.

==========================  ==========  ==========  ==========  ==========
Stage (func; shift hold)    SS setup    SS hold     FF setup    FF hold
==========================  ==========  ==========  ==========  ==========
clock tree                  +48.6       +18.1       +327.9      +6.7
global route, before        +6.7        -5.3        +342.2      -8.0
global route, after         +6.7        +31.4       +316.7      +10.2
detailed route              +18.3       +32.2       +330.4      +9.5
==========================  ==========  ==========  ==========  ==========

The shift mode has the same hold figures and over 4.8 ns of setup slack.
The worst setup path is now the mailbox crossing under its 1,176 ps bound
(``u_mailbox.request_addr[3]`` to ``u_regs.rdata_out[29]``), which carries
the shift-mode hold buffers. Area is 20,389 um2 (55%), with 64,193 standard
cells, 996 of them port buffers and about 5,970 hold buffers; none is SLVT.

5. Fourth Run: Clock Gate Test Enables from ``scan_en``
=======================================================

The scan stage was then changed to drive the test enable of the inferred
clock gates from ``scan_en`` in place of ``test_mode``, and the flow was run
again from the floorplan with the router's own options moved into the hook
file of the tools folder (same commands). Placement gave +105.7 ps and
-6.5 ps (SS setup and hold, ideal clocks). Global routing overflowed on
3,320 gcell edges at first and ended with none (usage 20.6%, M4 29.9%).
Detailed routing went from 8,251 violations in its first pass to none in
16.5 s. No M7 signal segment (of 8,908) lies over a stripe, and nothing is
routed on M8 or M9.

==========================  ==========  ==========  ==========  ==========
Stage (func; shift hold)    SS setup    SS hold     FF setup    FF hold
==========================  ==========  ==========  ==========  ==========
clock tree                  +37.4       +21.5       +327.0      +8.0
global route, before        +11.9       +4.8        +318.2      -2.4
global route, after         +32.8       +30.7       +327.3      +10.1
detailed route              +55.9       +24.9       +334.8      +9.5
==========================  ==========  ==========  ==========  ==========

The tree of ``clk`` has 1,936 buffers with 289 to 305 ps of built latency
and 15.3 ps of tree skew; that of ``hclk`` has 51 buffers and 141 to 147 ps.
Area is 20,364 um2 (55%), with 64,458 standard cells, 995 port buffers and
6,102 hold buffers, none of them SLVT. The worst setup path is the mailbox
crossing ``u_mailbox.request_wdata[16]`` to ``u_regs.last[8]`` under its
1,176 ps bound.

6. Unchecked
============

The router's own timing figures are the flow's; the sign-off figures, read
by a separate extraction and timer, are in the sign-off record. Crosstalk is
not timed by either.
