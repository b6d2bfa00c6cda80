.. ==========================================================================
.. site.rst
.. Release 1.6 layouts of the 32 KB site
.. ==========================================================================

=====================================================
Release 1.6: Pins and Flow Results of the 32 KB Site
=====================================================

1. Abstract Pins
================

Run ``release-1.5`` left ``make rev4-fast-check-abstract-pins`` failing:
the fast grade's revision 4 pins differed from the 32 KB block's from
``clk`` on, and neither abstract had been compared with release 1.0's pins.
``make check-site-pins`` now makes that comparison. It reads the pin table
written from release 1.0's floorplan (fast/pins.tcl, ``make pin-table``)
and fails unless an abstract names the same 1,013 signal pins with exactly
release 1.0's shape and layer for each. Run ``site-pins-before`` ran it on
release-1.5's views:

.. code-block:: text

   make rev4-check-site-pins
   site_pins: pin clk: [('M5', 122112, 0, 122136, 84)] against [('M5', 118464, 0, 118488, 84)]
   site_pins: pin core0_req_mask[0]: [('M5', 56928, 0, 56952, 84)] against [('M5', 50784, 0, 50808, 84)]
   site_pins: FAIL, 860 of 1013 signal pins differ from fast/pins.tcl

   make rev4-fast-check-site-pins
   site_pins: PASS, all 1013 signal pins of build/rev4/fast/views/naknek_spm.lef equal to fast/pins.tcl
   site_pins: FAIL, 1013 of 1013 signal pins differ from fast/pins.tcl   (copy with moved pins)

The fast grade had release 1.0's pins and the 32 KB block had not. The 32
KB block's floorplan ran the pin placer, which places the pins from the
netlist, so a new netlist moves them. Release 1.2 kept release 1.0's pins
only because it was an ECO of release 1.0's routed block, and the fast
grade has read the pin table since release 1.3. Revision 4 of the 32 KB
block now reads the same table (rev4/settings_base.tcl).

2. Flow Results
===============

2.1 Cause
---------

In run ``release-1.5`` the global-route setup margin of the 32 KB block
(30 ps) was under its measured loss of 35.7 ps, and the fast grade had
87.1% of the 1,000 worst endpoints within 30 ps and a loss of 56.2 ps under
its 45 ps margin. Global route read those endpoints 15 to 18 ps better on
average than sign-off. By endpoint class the offset was broad: the fast
grade's core-port request registers and arbiter write buffers lost 40 to
43 ps on average from global route to the routed extraction, and the 32
KB block's arbiter buffers and clock-gate enables about 30 ps.

The worst fast-grade path at the routed stage runs through two ``INVx1``
repair inverters that drive 11.9 and 10.8 fF with 150 and 132 ps slews.
Global route underestimated wire capacitance, and more so on nets with
many pins. The fit of release 1.0's RC table (run ``full3``, relative
weights) against release-1.5's sign-off extraction read:

.. code-block:: text

   Net capacitance, table now: total 14.0%, median net 17.2%, 90th percentile 34.8%   (fast)
   Net capacitance, table now: total 13.5%, median net 16.8%, 90th percentile 35.1%   (32 KB)

Against the extraction, global-route wire capacitance was 10% low on nets
of two and three pins and 18 to 32% low on nets of six to eleven pins
(fast grade). The relative weights let short nets set the table, so the
long and many-pin nets that set the worst paths were read light.

2.2 Fix
-------

``flow/fit_layer_rc.py`` gains ``--weight sqrt``, which divides each net's
error by the square root of its extracted capacitance. Each configuration's
revision 4 now has its own table, fitted so to its release-1.5 layout
(rev4/layer_rc_base.tcl, rev4/layer_rc_fast.tcl). Resistances keep release
1.0's values. ``make rc-trial`` routes a finished layout's global-route
database again with another table and correlates it with that layout's
sign-off. It ran on release-1.5's layouts with three tables:

==============================  ==========  ==========  ==========  ==========  ==========
Table                           32 KB       32 KB       32 KB       Fast        Fast
                                within 30   mean diff   groute      within 30   groute
                                ps                      loss        ps          loss
==============================  ==========  ==========  ==========  ==========  ==========
release 1.0's (relative fit)    96.6%       +14.8 ps    36.3 ps     83.5%       48.5 ps
refit, relative weights         97.7%       +13.0 ps    35.6 ps     91.2%       47.4 ps
refit, square-root weights      99.7%       -3.1 ps     14.2 ps     96.8%       32.7 ps
refit, plain least squares      90.7%       -18.9 ps    -3.5 ps     91.6%       17.2 ps
==============================  ==========  ==========  ==========  ==========  ==========

The square-root fit centres the difference and was taken. Its row is runs
``rc-trial-base`` and ``rc-trial-fast`` of the committed target, and the
other rows were tried in a scratch script of the same steps. The rows with
release 1.0's table differ a little from run ``release-1.5`` itself (97.6%
and 87.1%), because the trial makes one full global route where the flow
routes the repaired netlist after incremental routes. The stage margins keep their values,
and their reasons now cite these losses (rev4/settings_base.tcl,
rev4/settings_fast.tcl).

3. Layouts
==========

Run ``site-1`` built both configurations from commit 5a974e2 in the working
build (``make rev4-signoff-grade`` and ``make rev4-fast-signoff-grade``
with ``--record``, the two sign-off runs one after the other). Synthesis
gave release 1.5's netlists byte for byte. Both layouts routed with no
overflow and no router violation, and the sign-off command gave SIGNOFF
PASS, 28 passed, on both. Every grade check passed, among them:

.. code-block:: text

   naknek_spm-rev4
   site_pins: PASS, all 1013 signal pins of build/rev4/base/views/naknek_spm.lef equal to fast/pins.tcl
   within 30 ps      999 of 1000 (99.9%, at least 90%)
   WNS             global route 58.9 ps, sign-off 61.0 ps, difference -2.1 (at most 20)
   setup  groute     30.0     58.9     61.0    -8.0    +1.7    +7.8       0      yes

   naknek_spm_fast-rev4
   site_pins: PASS, all 1013 signal pins of build/rev4/fast/views/naknek_spm.lef equal to fast/pins.tcl
   within 30 ps      976 of 1000 (97.6%, at least 90%)
   WNS             global route 21.0 ps, sign-off 32.4 ps, difference -11.4 (at most 20)
   setup  groute     45.0     21.0     32.4    -3.5   +28.2   +31.5       0      yes

   make rev4-fast-check-abstract-pins
   lef_pins: PASS, 1015 pins equal to build/rev4/base/views/naknek_spm.lef

Every margin covered its loss on both, and no endpoint that met a margin
failed at sign-off. The figures before and after are listed below.

================================  ==============  ==============  ==============  ==============
Figure                            32 KB,          32 KB,          Fast,           Fast,
                                  release-1.5     site-1          release-1.5     site-1
================================  ==============  ==============  ==============  ==============
setup slack, ``func`` SS          +47.7 ps        +61.0 ps        +39.8 ps        +32.4 ps
hold slack, FF                    +12.1 ps        +13.3 ps        +13.1 ps        +14.1 ps
within 30 ps, WNS gap             97.6%, +11.9    99.9%, -2.1     87.1%, -12.2    97.6%, -11.4
global-route loss (margin)        35.7 (30) ps    7.8 (30) ps     56.2 (45) ps    31.5 (45) ps
signal pins equal to release 1.0  153 of 1,013    1,013           1,013           1,013
placed cells (LVT, RVT)           5,283, 59,365   5,447, 58,730   25,480, 41,228  25,583, 40,871
standard-cell area                9,255.1 um2     9,235.4 um2     9,269.5 um2     9,346.7 um2
hold buffers                      3,953           3,954           3,636           3,233
wire length                       758,890 um      736,777 um      750,872 um      745,211 um
power, workload at TT             76.21 mW        76.09 mW        87.89 mW        88.77 mW
static drop, VDD and VSS          0.80%, 1.03%    0.79%, 1.02%    0.92%, 1.20%    0.92%, 1.20%
================================  ==============  ==============  ==============  ==============

The 32 KB block's pins now sit where release 1.0's netlist put them, and
its wires came out 3% shorter. The fast grade's setup fell by 7.4 ps but
stays met. Its worst path runs from ``wb_ready`` to the FLUSH engine's
state, as in release 1.5. The 32 KB block's worst path now runs from
``core2_rsp_ready`` into the port's output register.

4. Release Run
==============

Run ``release-1.6`` ran ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 61d5626 with an empty build folder (16:33:22 to
18:20:27). The three final DEFs equal those of the working build (run
``site-1`` for the 32 KB site, ``rev4-3`` for the derivative):

.. code-block:: text

   4c539dfc...  build/rev4/base/pnr/naknek_spm.final.def
   6e6390ba...  build/rev4/fast/pnr/naknek_spm.final.def
   5e602883...  build/rev4/16k/pnr/naknek_spm_16k.final.def

The sign-off command gave SIGNOFF PASS with the release bars on all three,
each with its record check passing against the rows of run ``site-1``:

.. code-block:: text

   SIGNOFF PASS naknek_spm-rev4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naknek_spm_16k-rev4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naknek_spm_fast-rev4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff: parts, wall time and start
   rev4-base          PASS   2852 s  16:33:22
   rev4-fast          PASS   6421 s  16:33:22
   rev4-16k           FAIL   4303 s  16:33:22
   rev4-released      PASS   2977 s  16:33:22
   rev4-abstract-pins PASS      4 s  18:20:23

Every project check passed but the derivative's tile check (``signoff:
views failed``), which stays open as in release 1.5. The flow results of
the run are 99.9% and -2.1 ps (32 KB block), 97.6% and -11.4 ps (fast
grade) and 93.5% and +8.2 ps (derivative), and both abstracts of the 32 KB
site passed ``check-site-pins``.

5. Failed or Unchecked
======================

- The starting utilization misses 52% within 0.5 points as before (52.70%
  and 53.74%), since the netlists and outlines did not change. Both rows
  stay in signoff/pending.
- The trials with release 1.0's table, the relative refit and the plain
  least-squares fit ran in a scratch copy of ``make rc-trial``, not by the
  committed target.
- The new tables were fitted on release 1.5's layouts and were not fitted
  again on those of run ``site-1``.
- The derivative was not laid out again. Its pins are placed from its own
  netlist and differ from release 1.4's, which no check compares.
