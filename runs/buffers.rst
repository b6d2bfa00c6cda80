.. ==========================================================================
.. buffers.rst
.. Hold and clock-tree buffers of the routed block
.. ==========================================================================

===========================
Hold and Clock-Tree Buffers
===========================

1. Census
=========

The routed block of run ``full5`` held 6,347 hold buffers and 2,079
clock-tree cells among its placed cells. ``make buffer-census`` reads the
routed database with the router's own extraction, tells the cells apart by
the names that each step gives them, and groups the hold buffers into
chains from one source pin to their sinks. Each chain is put in one of the
path classes below and judged by its worst hold slack at FF less its own
delay, in each mode. The census fails on a missing input and on any buffer
that no class takes, and was seen to fail on a layout folder without its
chain file.

The hold buffers of ``full5`` and of the layout rebuilt with the two fixes
of section 2 (run ``full6``, the same layout as the working build that the
census read) are listed below.

========================  ============  ============  ======================
Class                     ``full5``     ``full6``     Binding mode
========================  ============  ============  ======================
(a) scan hop              2,707         379           both, SI timed in each
(b) port input            1,106         1,339         both
(c) clk to hclk, D pins   371           0             shift only
(d) clk to clk            384           331           both
(d) SRAM inputs           1,779         1,841         both
total                     6,347         3,890
area                      430.1 um2     267.1 um2
========================  ============  ============  ======================

The scan flop's library gives SI and D an unconditioned hold check beside
the one qualified by SE, so case analysis on ``scan_en`` switches neither
off. SI paths are therefore timed in the functional mode and D paths in the
shift mode.

2. Causes Fixed
===============

2.1 Chain order across leaf clusters
------------------------------------

The chains were stitched by location after global placement, before the
clock tree existed. A hop between two flops under different leaf buffers
sees the skew of two branches (16.6 ps on average at FF, up to 38.5 ps),
while under one leaf the common path cancels it. Of the 2,707 scan hold
buffers of ``full5``, 2,694 sat on hops between leaves, as listed below.

===========================  =======  ==============  ============  ==============
Hop                          Hops     Buffers         Hops          Buffers
                             full5    full5           full6         full6
===========================  =======  ==============  ============  ==============
between leaf nets            5,846    2,694           1,870         366
under one leaf net           3,390    1               7,366         1
scan port                    16       13              16            12
hclk to clk, lockup latch    1        0               1             0
===========================  =======  ==============  ============  ==============

The tree stage now reorders the clk flops of each chain once the trees are
built and before hold repair: by parent branch, then by leaf, each group
where its flops stood on average, and the flops of one leaf in their
placed order. The hclk segment, the lockup latch and the last flop stay in
place, so no chain ends on a synchronizer. The chain membership and lengths
are unchanged (1,155 or 1,156 flops), and scan shift passes on the routed
netlist with the new order.

2.2 Functional crossings timed in the shift mode
------------------------------------------------

371 buffers sat on functional D paths from ``hclk`` flops to ``clk`` flops,
which only the shift mode times, with both clocks in phase at 10 ns. While
shifting every scan flop loads SI, so those paths carry nothing. The shift
constraints now drop the hold check, and only the hold check, of every path
from one clock to a D pin of the other. Setup keeps each crossing bounded,
as the sign-off constraint checks require, and the chains' own crossing
through the lockup latch stays timed. A first form of the exception with
``-through`` on the 9,244 D pins gave the same paths but kept the sign-off
timing of the shift mode running for over 45 minutes, and a form that
dropped setup as well left the crossings unbounded in the sign-off
constraint check. Both were replaced.

3. Causes Left Alone
====================

The classes below are called for by the constraints of the specification
and by the cell views, not by a flow or constraint error, so the design was
left as it is. Their figures at FF on ``full6``, in ps as mean (max), are
listed below. The hold uncertainty is 8 ps and the flow's routed hold margin
10 ps in every class.

================  ==============  ==============  ==============  ==============
Class             Skew            Library hold    Data delay      Chain delay
                                                  without chain
================  ==============  ==============  ==============  ==============
(a) scan hop      19.6 (37.1)     6.4 (9.4)       40.1 (64.9)     23.2 (56.4)
(b) port input    26.1 (38.1)     1.4 (7.6)       30.9 (84.3)     36.6 (66.8)
(d) clk to clk    30.8 (38.3)     0.8 (6.6)       48.6 (73.1)     19.5 (30.6)
(d) SRAM inputs   29.5 (39.6)     50.0 (50.0)     106.8 (142.4)   35.2 (72.1)
================  ==============  ==============  ==============  ==============

- Port inputs have a minimum input delay of 0 from the port budgets of the
  specification, referred to the mean clock arrival, while the capturing
  flop's clock arrives late by the derate on about 170 ps of latency. 1,118
  of the 1,339 buffers are needed even without the margin.
- The SRAM view asks for a flat 50 ps of hold on every input. On the
  routed extraction 1,239 of the 1,841 SRAM input buffers would meet the
  10 ps margin without their delay. They were inserted by the repairs of
  the tree and global-route stages, which run on estimated parasitics and,
  at global route, to a 15 ps margin (Naknek-SPM Specification, section
  4.5). Taking them out needs a hold repair on the extracted layout, an ECO
  that belongs to the power and area recovery after the release.
- The port input class grew by 233 buffers between the two runs. The repair
  after global routing of ``full6`` kept a trade of slack for area that
  the one of ``full5`` had taken back, with 6,570 changes of cell flavour
  (the final DEF's LVT cells fell from 26,322 to 14,836). The cause of the
  larger port figure was not traced further.

4. Clock Trees
==============

The clock trees are the tree builder's, with a buffer at each SRAM clock
pin so that the SRAMs are ordinary sinks of the register tree. They were
built before the chain reorder and are the same on both runs. The clk tree
by level on ``full6`` is listed below. Arrivals are the mean at the level's
outputs, late at SS, and gates are the clock gates that the level drives.

=====  =======  ======  ======  =====  =======  =============================
Level  Buffers  Leaves  Gates   Sinks  Arrival  Masters (most used)
=====  =======  ======  ======  =====  =======  =============================
1      1        0       0       0      73.3     BUFx16f
2      4        0       17      0      118.3    BUFx12f
3      29       0       25      0      185.6    BUFx12f, BUFx8, BUFx16f
4      217      0       375     0      231.8    BUFx4, BUFx6f, BUFx8
5      805      567     335     2,429  287.9    BUFx4, BUFx6f, BUFx12f
6      898      866     1       5,797  298.5    BUFx4, BUFx6f
7      81       81      0       527    301.7    BUFx4, BUFx12f
=====  =======  ======  ======  =====  =======  =============================

The hclk tree has 44 buffers on five levels for its 131 flops and the
lockup latch, with 15 clock gates at its first two levels. The 2,079
clock-tree cells are the 2,035 buffers of the clk tree, the 16 SRAM clock
buffers among them, and the 44 of the hclk tree.

The 768 clock gates come from synthesis, one for each register enable that
it gated. 420 of them sit below another gate, and the builder starts a new
subtree below every gate, so the clk tree ends in 1,514 leaf buffers with
about six sinks each. The insertion delay to the clk flops is 288.1 to
319.6 ps late at SS (mean 300.4) and 135.5 to 157.3 ps early at FF, and to
the SRAM clock pins 291.5 to 314.8 ps at SS. Levels 1 to 5 build nearly all
of it, the root level alone 73 ps from the clock pin on the south edge. No
flow or constraint error was found in the trees, so they were left alone.
Fewer, larger gate groups would shorten them but would change the
synthesized netlist.

5. Not Checked
==============

The census uses the router's timing with its own extraction, not the
sign-off timing. Whether a chain is needed is estimated as its slack less
its delay, and no path was timed again with the buffers taken out. No
capture mode with both clocks pulsed is defined, so hold on the functional
crossings in capture was not analysed; a test mode that captures across
``clk`` and ``hclk`` would need constraints of its own.
