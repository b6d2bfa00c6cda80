.. ==========================================================================
.. signoff_full6.rst
.. Clean-checkout run with the frozen outline goal
.. ==========================================================================

==============================================================
Sign-off Run ``full6``: Frozen Outline and Fewer Hold Buffers
==============================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
2384065, with the locked limits that hold the die area between 38,580 and
38,585 um2. It synthesized, laid out and signed off the block in 37.6
minutes, then ran every project check on the same layout. All passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS naknek_spm: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

The changes since ``full5`` are the floorplan built from the frozen figures,
the scan chains ordered by clock leaf and the shift mode's hold check
dropped on functional crossings (record Hold and Clock-Tree Buffers), the
margins given their reasons, and a bench run for ``ERR_COUNT`` saturation
and a 512-line OPEN. The final DEF equals the one of the working build on
which the census and the DRC draws below were run.

The landing checks (``.ci/run`` on a clean clone with an empty home
folder) first failed on the new die-area goal, which the function step
judged before any layout existed. With the step moved after placement and
the die measured on the placed design, they passed on commit 22941e1: 7
passed, 0 failed, in 14.5 minutes.

2. Figures
==========

The main figures of ``full5`` and ``full6`` are compared below.

=============================  ============  ============
Figure                         ``full5``     ``full6``
=============================  ============  ============
setup slack, ``func`` SS       +137.3 ps     +63.4 ps
hold slack, FF                 +9.5 ps       +13.4 ps
placed cells                   64,829        62,623
standard-cell area             9,020.8 um2   8,840.6 um2
hold buffers (census)          6,347         3,890
final utilization              55.3%         54.8%
wire length                    724,119 um    737,879 um
power, workload at TT          74.78 mW      74.63 mW
IR drop, VDD and VSS           0.79%, 1.02%  0.79%, 1.02%
port skew, clock slew          14.4, 33.4    17.5, 32.3 ps
=============================  ============  ============

Setup fell by 74 ps because the repair after global routing kept its trade
of slack for area this time, with 6,570 changes of cell flavour, where on
``full5`` it had taken the trade back. The routed block still keeps 63 ps
above the sign-off limit, and the trade stopped above the 30 ps margin of
that stage.

3. Flow Results
===============

``make correlate`` held both flow results on this run.

.. code-block:: text

   within 30 ps      998 of 1000 (99.8%, at least 90%)
   difference      mean +9.8 ps, min -24.9, max +51.9
   WNS             global route 80.0 ps, sign-off 63.4 ps, difference +16.6 (at most 20)

The margin table below states for each stage whether its margin covered
the largest slack lost by its 1,000 worst endpoints. The placement and
tree margins did not, because the area trade after global routing spent up
to 180 ps of their slack. That trade is meant to spend it, and no endpoint
that met any stage's margin failed at sign-off.

=====  =======  ======  ======  ======  ======  ======  =======
Check  Stage    Margin  Mean    p99     Max     Failed  Covered
=====  =======  ======  ======  ======  ======  ======  =======
setup  place    130     +103.7  +163.5  +179.7  0       no
setup  cts      115     +88.7   +136.4  +156.0  0       no
setup  groute   30      +7.0    +21.8   +28.6   0       yes
setup  route    5       -18.0   -8.0    -7.2    0       yes
hold   cts      10      -12.7   +1.2    +2.3    0       yes
hold   groute   15      -0.5    +3.1    +6.0    0       yes
hold   route    10      +0.2    +1.5    +2.1    0       yes
=====  =======  ======  ======  ======  ======  ======  =======

The global-route setup margin covered its loss by 1.4 ps only, so a run in
which that stage loses more will fail the margin check first.

4. DRC Draws
============

The sign-off DRC deck judges 85 of the die's 425 windows a run. On the
final layout the drc check was run alone with seeds 1 to 8, each into its
own output folder (``signoff run signoff/naknek_spm.toml --only drc --seed
N --out build/signoff/drc_final_sN -j 3``). The results are listed below.

Every draw passed, with no marker in a judged rule. Each ran 258 rules on
its 85 windows, and the markers of the 12 rules that stock blocks break too
are not judged by the command. ``flow/drc_draws.py`` counted the distinct
windows that the draws judged together, adding the draw of ``full6``
itself last.

=====  =======  ==========  =============  ===========  ============
Seed   Result   Violations  Stock markers  New windows  Windows so
                                                        far
=====  =======  ==========  =============  ===========  ============
1      PASS     0           44,752         85           85
2      PASS     0           45,698         50           135
3      PASS     0           43,994         32           167
4      PASS     0           45,621         16           183
5      PASS     0           44,060         13           196
6      PASS     0           44,943         12           208
7      PASS     0           44,383         7            215
8      PASS     0           45,643         6            221
full6  PASS     0           44,184         9            230
=====  =======  ==========  =============  ===========  ============

The nine draws judged 230 of the 425 windows (54.1%). Each new draw added
fewer windows, so the draws do not cover the die evenly. How the command
picks its windows was not read, so whether the other 195 windows, much of
them over the SRAMs, can be drawn at all is not known. Each draw took 19
to 24 minutes at three threads.
