.. ==========================================================================
.. eco1.rst
.. ECO 1 on the routed block of release 1.0
.. ==========================================================================

=====================================================
ECO 1: PARK_COUNT on the Routed Block
=====================================================

1. Change and Method
====================

ECO 1 adds ``PARK_COUNT`` and raises the ID version to 2 (Naknek-SPM
Specification, section 8) on release 1.0's routed database, which the flow
rebuilds unchanged: the release run's final DEF and the working build's have
the same SHA-256 (fdeffb61...). A delta of 190 cells, 20 of them flops, is
synthesized from a description of the added logic alone, its inputs being
existing nets of the routed block. ``flow/eco1.tcl`` adds it and 8 tap
buffers, places the new cells in freed fill sites with every start cell
locked, hangs the new flops on existing ``clk`` leaves, stitches them into
three chains and routes the touched nets. The routed repair stage follows,
then the final views.

2. Development Runs
===================

The runs below were made on the working build, each from the same start
database. Slack is the flow's own on its extraction after the ECO route
(setup at SS, hold at FF in ``func``), or the sign-off command's for the
partial sign-off runs, which ran the logic, timing, layout and project
groups.

=============  =================================================  ==========  ==========
Run            Change                                             Setup ps    Hold ps
=============  =================================================  ==========  ==========
``eco1-dev1``  delta with a ripple adder; 16 new flops on one     -279.5      +11.7
               leaf
``eco1-dev2``  both sums formed at once, delta synthesized at     -33.3       +11.7
               800 ps; at most three new flops a leaf
``eco1-dev3``  tap buffers beside the ports' flags; one scan      +37.8       +11.8
               segment of 20 flops
``eco1-so1``   partial sign-off of ``eco1-dev3``                  +63.4       +12.4
``eco1-dev4``  scan flops shared over three chains                +37.8       +11.8
``eco1-so2``   partial sign-off of ``eco1-dev4``                  +63.5       +13.2
=============  =================================================  ==========  ==========

On ``eco1-dev1`` the delta's write path ran from the mailbox's address
register through the word 14 decode, the load select and a ripple adder of
full adders into the count flops, 1,417 ps against 1,138 ps required:

.. code-block:: text

   u_mailbox.request_addr[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   131.6
   eco1__187_/Y (INVx1_ASAP7_75t_L)                              502.8
   eco1__209_/CON (FAx1_ASAP7_75t_R)                             704.5
   eco1__232_/Y (OR2x2_ASAP7_75t_L)                             1276.1
   u_regs.park_count[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)       1417.1
                                                                -279.5   slack (VIOLATED)

The delta was rewritten to form the count plus the new marks and the
written value plus the new marks at once, so that the late decode only
selects, and was synthesized at 800 ps to leave room for the wires that its
own synthesis does not see. The 16 flops that ``eco1-dev1`` hung on one leaf
of 13 sinks also slowed that leaf, so a leaf now takes three new flops at
most.

On ``eco1-dev2`` the worst endpoints were the count flops (-33.3 ps) and an
SRAM address input of bank 13 (-29.2 ps). The latter path starts at port 3's
``park_state``, which gates the arbitration cycle: the delta's long wire on
its net slowed an existing path. Each parked and advanced flag is now tapped
by a buffer placed beside its flop, so that its net gains one pin.
``eco1-dev3`` then routed with the release's slack (+37.8 ps), and its
partial sign-off passed slack, equivalence and the RTL check. Its frozen
check failed only because the configuration excepted fill, which the check
does not count. Its single scan segment made chain 1 1,177 elements long.
A rebuild that put the segment into the shortest chain instead (chain 0,
1,176 elements) failed the routed scan check, which holds the chains within
11 elements. Sharing the 20 flops over the three chains that hold register
block flops gave 1,163 each (``eco1-dev4``), and ``eco1-so2`` passed frozen
as well (cells added 198, moved 0).

The flow's timing at the end of the ECO stage reads shift-mode hold as
-29 to -32 ps. The same database and extraction, loaded in a fresh session
by the repair stage, reads +11.8 ps, and sign-off +13.2 ps, so the ECO
stage's own timing report was not used for hold; the repair stage decides
on the fresh reading. The cause, found after release 1.1, is not the new
flops' clock arrival, which both sessions read alike, but the shift mode's
hold exception from ``hclk`` to the functional D pins: its pin list is
taken when the constraints are read, before the new flops exist, so the
ECO session timed the ``hclk`` paths into the 16 count flops' D pins. The
stage now reads the constraints again after writing its database, and all
endpoints agree with a fresh session within 0.01 ps; the written database,
and so the final DEF, is unchanged (run record ECO 2: Power and Area
Recovery, section 6).

3. Routed Repair Stage
======================

The repair stage runs on every routed database. On the release it found
setup 37.73 ps and hold 11.81 ps against margins of 5 and 10 ps and no
limit violation, and copied the database, so the final DEF kept its
SHA-256. On the ECO it found 37.8 and 11.8 ps and copied it too. To show it
acting, ``make eco1-repair-demo`` runs it on a copy of the ECO's routed
database with the hold margin raised to 14 ps and no cell held. In the
release run (eight routing threads) it gave:

.. code-block:: text

   before  setup    37.77 ps  hold    11.80 ps  limit violations 0
   margins setup     5.00 ps  hold    14.00 ps
   action  1085 cells added, 339 resized, 2728 nets routed again
   after   setup    37.75 ps  hold    16.99 ps  limit violations 0

A run on the working build with four routing threads added 1,087 cells and
resized 340, with the same slack after.

4. Equivalence
==============

A single proof from the patched RTL to the ECO's routed netlist ended with
no answer (exit 2) after 30 minutes, with the hints of the release's
synthesis, with those of the patched synthesis, with none, and with the
resets named. The proof is therefore made in two steps: the patched RTL
against its own full synthesis with that run's hints, and that netlist
against the ECO's routed netlist, each exit 0, in under two minutes
together. The release's synthesized netlist against the ECO's routed
netlist ends as not equivalent (exit 1), as the check requires. The sign-off
command's equiv check (against the patched synthesis) and rtl check
(against the patched RTL) passed on both partial runs.

5. Release Runs
===============

Release 1.1 is commit 0bb8db0. ``make signoff SIGNOFF_FLAGS=--release`` ran
on a clean checkout of it with an empty build folder (run ``release-1.1``),
in 93 minutes, and make ended with status 0. The release's
final DEF had release 1.0's SHA-256 and the ECO's final DEF that of the
pre-release run, and both configurations gave SIGNOFF PASS with the release
bars and nothing open:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS naknek_spm: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 251 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS naknek_spm-eco1: 30 passed; not applicable: antenna,
                rebuilt, levels, faults

Every project check passed on both layouts, the ECO's nine bad bench
variants, its two-step equivalence proof and its mark proof among them.
Every figure of both configurations equalled the pre-release run's but the
bench's simulation time. The landing checks (``.ci/run`` on a clean clone
with an empty home folder) passed on commit 0bb8db0: 8 passed, 0 failed,
in 12 minutes.

Before it, ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit b02cb61 (run ``release-1.1-pre``), in 84 minutes, and make ended
with status 0. It rebuilt release 1.0, whose final
DEF had release 1.0's SHA-256, and the routed repair stage copied its
database. Both configurations gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS naknek_spm: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   SIGNOFF PASS naknek_spm-eco1: 29 passed; not applicable: antenna,
                rebuilt, levels, faults, record

The record check does not apply to a run that writes the record; the ECO's
figures were then committed to runs/signoff.csv. Every project check passed
on both layouts. On the ECO's, the chains held 1,163, 1,162 (with the
lockup latch, 1,163 elements) and 1,163 flops, the eight bad variants of
that commit's bench were caught, the abstract equalled release 1.0's, and
the repair stage's demonstration acted as in section 3. The new flops hung
on ``clknet_leaf_90_clk`` (two) and ``clknet_leaf_91_clk`` to
``clknet_leaf_96_clk`` (three each), the leaves of the register block's
read data flops.

The ECO's figures against release 1.0 are listed below, both from
``release-1.1``.

=============================  ===============  ===============
Figure                         Release 1.0      ECO 1
=============================  ===============  ===============
cells added                                     198
cells moved, removed, resized                   0, 0, 0
nets routed again                               295
setup slack, ``func`` SS       +63.4 ps         +63.5 ps
hold slack, FF                 +13.4 ps         +13.2 ps
power, workload at TT          74.63 mW         74.65 mW
IR drop, VDD and VSS           0.79%, 1.02%     0.79%, 1.02%
port register skew             17.5 ps          17.4 ps
standard-cell area             8,840.6 um2      8,863.5 um2
wire length                    737,879 um       740,811 um
synthesized cells              51,236           51,247
timed endpoints                41,788           41,868
=============================  ===============  ===============

The synthesized cells of the ECO are those of the patched RTL's full
synthesis, the reference of the equivalence check; the layout takes the
delta alone.

6. What Failed or Went Unchecked
================================

Nothing failed in the release runs. The DRC deck judged 85 of the 425
windows on each layout, as on every run. The frozen check does not count
fill, so the fill that the new cells replaced is not listed under its
exceptions; the configuration's comment says so. The bench cannot tell a
write that loses its own cycle's parks from one served a cycle later, and
it does not check an OPEN of a tag racing that tag's close, which returned
code 4 in one trial (Naknek-SPM Verification, section 7.5). The points left
open by release 1.0 stand, and the Naknek-SPM Release Notes, section 8,
list them.
