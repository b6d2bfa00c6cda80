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

The flow's timing at the end of the ECO stage reads shift-mode hold on the
new scan links as -29 to -32 ps. The same database and extraction, loaded
in a fresh session by the repair stage, reads +11.8 ps, and sign-off
+13.2 ps. The new flops' clock arrival is not brought up to date in the
session that connected them, so the ECO stage's own timing report is not
used for hold; the repair stage decides on the fresh reading.

3. Routed Repair Stage
======================

The repair stage runs on every routed database. On the release it found
setup 37.73 ps and hold 11.81 ps against margins of 5 and 10 ps and no
limit violation, and copied the database, so the final DEF kept its
SHA-256. On the ECO it found 37.8 and 11.8 ps and copied it too. To show it
acting, ``make eco1-repair-demo`` runs it on a copy of the ECO's routed
database with the hold margin raised to 14 ps and no cell held:

.. code-block:: text

   before  setup    37.76 ps  hold    11.80 ps  limit violations 0
   margins setup     5.00 ps  hold    14.00 ps
   action  1087 cells added, 340 resized, 2734 nets routed again
   after   setup    37.73 ps  hold    16.99 ps  limit violations 0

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
