.. ==========================================================================
.. signoff_full3.rst
.. First passing sign-off run and the refit of the RC table
.. ==========================================================================

=====================================================
Sign-off Run ``full3``: First Pass and the RC Refit
=====================================================

1. Purpose
==========

This run checks the layout of commit 1ac5355, which carries the per-layer
table fitted on run ``full2`` and the margins of 130, 115, 10 and 5 ps. It
was the first whole run with ``--record``.

.. code-block:: sh

   signoff run signoff/naknek_spm.toml --out build/signoff/full3 -j 8 --record

2. Result
=========

.. code-block:: text

   N/A   record   16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS naknek_spm: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

Setup slack was +46.3 ps (``func``, SS), hold +9.0 ps (FF, both modes),
clock skew 23 ps, port skew 11 ps, clock slew 26.7 ps, 64,198 placed cells,
74.9 mW and an IR drop of 0.79% (VDD) and 1.02% (VSS).

Setup slack fell from +84.2 ps in ``full2``. Repair after global routing
resized 7,156 cells, 593 of them down and 6,111 to another flavour, and
stopped at its margin, then 10 ps (the router's log line is quoted in
the Tools document, section 5).

3. Flow Results
===============

``make correlate SIGNOFF_OUT=build/signoff/full3`` failed on the
correlation:

.. code-block:: text

   within 30 ps      342 of 1000 (34.2%, at least 90%)
   difference      mean -32.7 ps, min -57.4, max +10.6
   WNS             global route 32.0 ps, sign-off 46.3 ps, difference -14.2

The table of ``full2`` was right on average (``make rc-fit`` found the
total capacitance within 3%), but per net the global-route estimate was
still 17 to 20% heavy on the median net. Split by extracted load:

===============  ======  ===========================  ===========================
Extracted load   Nets    Estimate over extraction     Global-route over routed
                         (median)                     length (median)
===============  ======  ===========================  ===========================
under 0.3 fF     31,196  1.64                         1.84
0.3 to 1 fF      13,698  1.27 to 1.41                 1.36 to 1.54
1 to 4 fF        11,300  1.10 to 1.20                 1.21 to 1.27
over 8 fF        5,371   0.93                         1.07
===============  ======  ===========================  ===========================

The global router counts a short net's length in whole routing cells, so
short nets read too long. A fit on absolute error is ruled by the long nets,
while a data path is mostly short nets. On the same database, a fresh global
route gave 67.3% within 30 ps where the flow's incremental routes after
repair gave 34.2%.

Three estimate settings were tried by a fresh global route of this
database, each with the flow's timer against the sign-off slacks:

==========================================  ========  =======  ========
Table                                       Within    Mean     WNS diff
==========================================  ========  =======  ========
fitted on absolute error (this run's)       67.3%     -26.3    -10.9
relative error, nets of 5 um and more       95.8%     +17.5    +12.9
relative error, nets of 10 um and more      99.8%     +8.6     +10.8
==========================================  ========  =======  ========

Commit 590cc2a takes the last: the fit weighs each net's relative error, as
a gate's delay follows its load ratio, and leaves out nets under 10 um of
global route. The stage now also routes the repaired netlist again in full.
Its worst endpoints lose up to 28 ps from global route to sign-off with
this table, so the global-route margin, which the area trade stops at, was
raised to 30 ps.

The margin table of this run (each stage's 1,000 worst endpoints):

=====  =======  ======  ======  ======  ======  ======
Check  Stage    Margin  Mean    p99     Max     Failed
=====  =======  ======  ======  ======  ======  ======
setup  place    130     +111.5  +178.9  +200.8  0
setup  cts      115     +78.8   +123.3  +135.9  0
setup  groute   10      -33.9   -9.7    -6.9    0
setup  route    5       -17.1   -7.5    -7.0    0
hold   cts      10      -12.6   +0.8    +2.6    0
hold   groute   10      -0.1    +3.1    +5.3    0
hold   route    5       +0.2    +1.2    +2.2    0
=====  =======  ======  ======  ======  ======  ======

The placement and tree losses are slack that later repair spends on
purpose, hold buffers and the area trade, so the table now marks them as
spent and judges those stages by the endpoints that met their margin and
failed at sign-off (none).
