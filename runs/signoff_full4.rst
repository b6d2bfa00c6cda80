.. ==========================================================================
.. signoff_full4.rst
.. Correlation met, hold margins raised, clean-checkout run
.. ==========================================================================

==============================================================
Sign-off Runs ``full4`` and ``full5``: Both Flow Results Held
==============================================================

1. Run ``full4``
================

The layout of commit 590cc2a (table refitted on relative error, a full
global route after repair, global-route margin 30 ps) was built by
``make gds`` and given to the whole sign-off command with ``--record``.

.. code-block:: text

   SIGNOFF PASS naknek_spm: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

Setup slack rose to +143.0 ps (``func``, SS), as the estimates before
routing no longer overstated short nets, so placement and the tree no
longer spent area on paths that met. Hold was +5.7 ps at FF on an input
path (``core0_req_wdata[19]``).

``make correlate`` met the correlation for the first time:

.. code-block:: text

   within 30 ps      981 of 1000 (98.1%, at least 90%)
   difference      mean +4.2 ps, min -23.3, max +57.4
   WNS             global route 128.1 ps, sign-off 143.0 ps, difference -14.9

``make rc-fit`` on this run moved no layer's value by more than 3%, so the
table has settled.

The margin table failed on hold alone:

=====  =======  ======  ======  ======  ======  ======  =======
Check  Stage    Margin  Mean    p99     Max     Failed  Covered
=====  =======  ======  ======  ======  ======  ======  =======
setup  place    130     +21.3   +79.5   +89.1   0       spent
setup  cts      115     -4.2    +22.7   +55.5   0       spent
setup  groute   30      +1.6    +16.4   +22.8   0       yes
setup  route    5       -16.8   -5.5    -4.6    0       yes
hold   cts      10      -10.9   +0.6    +2.1    0       yes
hold   groute   10      -0.2    +5.1    +11.1   0       no
hold   route    5       +0.5    +6.0    +7.4    0       no
=====  =======  ======  ======  ======  ======  ======  =======

Commit 05dd515 raised the hold margins after global route and routing to
15 and 10 ps. On the rebuilt layout the flow's own routed timing read
+119.0 ps setup and +12.5 ps hold at FF.

2. Run ``full5``
================

The release check of this pass is ``make signoff`` on a clean checkout of
commit e371ea4, with ``SIGNOFF_FLAGS=--record``. It synthesized, laid out
and routed the block from nothing in about five minutes, ran the whole
sign-off command and then the project's own checks, and exited 0 after 30.5
minutes. Its final DEF had the same hash as the build of the same commit in
the working tree.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS naknek_spm: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

The worst paths at sign-off:

.. code-block:: text

   setup/func/SS  0.13733 ns, u_mailbox.request_wdata[12]$_DFFE_PP_/QN to
                  u_regs.last[8]$_DFFE_PP_/D (hclk to clk, set_max_delay)
   hold/func/FF   0.009506 ns, core0_req_mask[0] to
                  gen_port[0].u_port.skid_mask[0]$_DFFE_PP_/D

The flow results on the same run:

.. code-block:: text

   within 30 ps      976 of 1000 (97.6%, at least 90%)
   difference      mean +2.9 ps, min -23.1, max +71.5
   WNS             global route 127.8 ps, sign-off 137.3 ps, difference -9.5

=====  =======  ======  ======  ======  ======  ======  =======
Check  Stage    Margin  Mean    p99     Max     Failed  Covered
=====  =======  ======  ======  ======  ======  ======  =======
setup  place    130     +20.8   +77.7   +87.4   0       spent
setup  cts      115     -5.0    +19.2   +75.7   0       spent
setup  groute   30      +0.2    +19.8   +24.1   0       yes
setup  route    5       -16.8   -4.8    -3.8    0       yes
hold   cts      10      -12.7   -4.1    -0.5    0       yes
hold   groute   15      -0.3    +4.3    +6.1    0       yes
hold   route    10      +0.4    +4.8    +5.7    0       yes
=====  =======  ======  ======  ======  ======  ======  =======

Every project check passed: the floorplan check on the placed design and on
the final DEF, the SLVT share (0 of 64,829 cells), the abstract's M7
stripes, the four-state check, the scan shift on the routed netlist (8
chains, no mismatch), the correlation and margins, and the RC fit. Each of
their bad cases failed as it must.

Before and after the changes of this record:

=========================  =========  =========  =========
Figure                     ``full3``  ``full4``  ``full5``
=========================  =========  =========  =========
Setup slack, func SS (ps)  +46.3      +143.0     +137.3
Hold slack, FF (ps)        +9.0       +5.7       +9.5
Within 30 ps               34.2%      98.1%      97.6%
WNS difference (ps)        -14.2      -14.9      -9.5
Placed cells               64,198     64,161     64,829
Power (mW)                 74.9       74.8       74.8
=========================  =========  =========  =========

Not checked here: the DRC deck ran on 85 of the die's 425 windows, as the
sign-off command samples them, and the SRAM is a black box with only a
typical timing view, so paths through it and its power are estimates.
