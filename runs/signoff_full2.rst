.. ==========================================================================
.. signoff_full2.rst
.. Grid DRC fix, first slack correlation and margin table
.. ==========================================================================

==================================================================
Sign-off Run ``full2``: Grid DRC, First Correlation and Margin Table
==================================================================

1. Purpose
==========

Run ``check4`` left two DRC rules open, both on the supply grid. This run
checks the grid fix on a rebuilt layout and takes the first measurement of
the two flow results of the specification: the correlation of global-route
slack with sign-off slack, and the slack that each stage loses by sign-off.

The layout was built by ``make gds`` (4 threads, 8 for detailed routing)
from the flow of commit efbd637 with the stage margins and endpoint reports
of commit 1ac5355, but with the kit's RC table and the first margins (40,
35, 20 and 10 ps of setup slack at placement, tree, global route and
routing). The whole sign-off command then ran with 8 jobs in 25 minutes.

2. Grid DRC
===========

In ``check4`` the M5 to M8 via stacks under each 1.6 um M8 strap drew M6
patches of 54 nm x 1.536 um, over the 640 nm vertical width limit of M6:

.. code-block:: text

   rule/M6.W.2 fail 255 of 'Max. vertical width of M6 : 640nm'
   rule/V7.M7.EN.1 fail 29 of 'Min. enclosure of V7 by M7 on at least two
                   opposite sides : 11nm'

The same stacks had 20 rows of V6 and 21 rows of V7. The V7 cuts at both
ends of the array lay outside the M7 of the V6 array, which is the only M7
that encloses a V7 cut by 11 nm, so a few of them failed the enclosure rule.
The grid now limits the M5 to M8 connection to seven cut rows. The M6 patch
is 522 nm tall, and the V6 and V7 arrays are equal and centred alike.

=====================  ===============  ===============
Figure                 ``check4``       ``full2``
=====================  ===============  ===============
M6.W.2 markers         255              0
V7.M7.EN.1 markers     29               0
IR drop VDD, VSS       0.61%, 0.80%     0.79%, 1.02%
=====================  ===============  ===============

The drop rose with the fewer cuts and stays under the 2% limit.

3. Sign-off Result
==================

.. code-block:: text

   FAIL  drc   fail pending/rule/M6.W.2: nothing fails under the pending row
               fail pending/rule/V7.M7.EN.1: nothing fails under the pending row
   OPEN  record  runs/signoff.csv has no row for naknek_spm
   SIGNOFF FAIL naknek_spm (not signed off): 27 passed; failed: drc;
                open: record

Every check but the two stale pending rows and the record passed. Setup
slack was +84.2 ps (``func``, SS), hold +8.0 ps (FF), clock slew 27.5 ps,
port skew 11 ps, 64,657 placed cells, 75.0 mW. Both grid rows were removed
from the pending list.

4. Slack Correlation
====================

``make correlate`` joined the flow's endpoint reports with this run. On the
1,000 worst sign-off endpoints (setup, ``func``, SS):

.. code-block:: text

   within 30 ps      53 of 1000 (5.3%, at least 90%)
   difference      mean -44.1 ps, min -73.5, max -1.8
   WNS             global route 64.1 ps, sign-off 84.2 ps, difference -20.1

Global-route timing was pessimistic on every one of them. The diagnosis took
four measurements on this database:

- The flow's timer with the sign-off SPEF gave sign-off's slack to within
  3.6 ps on average (WNS 84.1 against 84.2), so the timers agree.
- The flow's own extraction of the routed block has 8% more total
  capacitance than sign-off's (median net 15%), which explains the -14 ps
  of the routed stage.
- The kit's per-layer table is within 3% of sign-off's total capacitance on
  routed lengths, but the global-route estimate had 8% more in total and 19%
  more on the median net, because the global router puts more wire on M3
  (197,000 um against 119,000 routed) and less on M5.
- Fitting the per-layer R and C to the sign-off SPEF against global-route
  lengths (``flow/fit_layer_rc.py``) cut the total capacitance error from
  12% to 3%. A global route of this database with the fitted table had 50%
  of the endpoints within 30 ps, a mean of -28 ps and a WNS difference of
  -8 ps.

The fitted table is now the flow's (commit 1ac5355). The rest of the bias
lies in short nets, whose global-route length counts whole routing cells;
a per-layer value cannot remove it without making long nets too light.

5. Margin Table
===============

Slack lost from each stage to sign-off, over each stage's 1,000 worst
endpoints, with the margins that this layout was built with:

=====  =======  ======  =====  =====  ======  ======
Check  Stage    Margin  Mean   p99    Max     Met
=====  =======  ======  =====  =====  ======  ======
setup  place    40      +39.1  +99.2  +127.3  no
setup  cts      35      +22.5  +71.5  +111.8  no
setup  groute   20      -46.6  -29.0  -12.8   yes
setup  route    10      -14.4  -6.4   -1.1    yes
hold   cts      10      -13.4  +1.0   +5.3    yes
hold   groute   10      +0.1   +4.5   +6.5    yes
hold   route    5       +0.3   +1.2   +1.6    yes
=====  =======  ======  =====  =====  ======  ======

Hold repair after the tree and after global routing spends setup slack on
paths that have it, mostly the ``hclk`` to ``clk`` paths under
``set_max_delay`` that shift-mode hold repair lengthens, so the early
stages lose the most. The placement and tree margins were raised to 130
and 115 ps. No endpoint that met the tree's margin failed at sign-off.
