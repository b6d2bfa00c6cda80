.. ==========================================================================
.. signoff_full1.rst
.. First whole sign-off run of the routed block and its follow-up
.. ==========================================================================

=====================================
Sign-off Run ``full1`` and Follow-up
=====================================

1. Purpose
==========

The routed block (``make gds``: placement, clock tree, routing, final DEF and
merged GDS) was given to the whole sign-off run with 8 jobs:

.. code-block:: sh

   signoff run signoff/naknek_spm.toml --out build/signoff/full1 -j 8

The run took 26 minutes. This record gives what failed, the cause of each
failure, what was changed, and what the changed layout was checked with.

2. Aborted First Start
======================

The first start was stopped after two minutes, because every check that
reads the final netlist stopped in the netlist reader:

.. code-block:: text

   ERROR: Cannot add cell `\scan_en_chain_0' because a signal with the same
   name was already created

The scan enable tree named each buffer and its output net alike. The finish
stage now renames any net that shares its name with an instance (298 nets
on that layout), and the run was started again. A later scan stage no
longer makes such names, and the rename then finds none.

3. Results
==========

The run ended with ``SIGNOFF FAIL``: 23 checks passed, and mutants,
structure, drc, slack, electrical and record failed. The failing lines are
below.

.. code-block:: text

   FAIL  structure  fail unread_input: 1 unread inputs not listed under
                    [[allow]] what = "unread_input": hwdata[28]
   FAIL  electrical fail slew/func/SS: 15 pins over; worst rebuffer571/A
                    0.3817 ns (at most 0.32), clockgate$_172/SE 0.3816 ns
                    fail port_buffers: 243 ports meet logic with no buffer
                    or pad between: core0_req_addr[10], ...
   FAIL  slack      fail hold/shift/SS: -0.081307 ns, u_mailbox.request$_DFF_P_/QN
                    to u_mailbox.u_request_sync.stage1$_DFF_P_/D; 32 of 20441
                    endpoints miss (TT -0.067 ns, FF -0.060 ns)
   FAIL  drc        fail rule/M6.W.2: 259 of 'Max. vertical width of M6 : 640nm'
                    fail rule/V7.M7.EN.1: 29 of 'Min. enclosure of V7 by M7
                    on at least two opposite sides : 11nm'
   FAIL  mutants    fail all: 80 % (at least 85), 24 of 30 caught
   ERROR record     runs/signoff.csv has no row for naknek_spm

The main figures of the run were setup slack +114 ps (func, SS), hold slack
+7.6 ps (func, FF), clock latency 271 ps, clock skew 34 ps, clock slew
32 ps, port skew 18 ps, no router violations, 63,331 placed cells,
utilization 54.9%, power 74.6 mW and IR drop 0.80%.

4. Diagnosis and Changes
========================

4.1 Slew on the test-mode net
-----------------------------

All 15 pins over the slew limit lie on the net of ``test_mode``, which
reaches the test enable of all 768 clock gates. Repair leaves a port under
case analysis unbuffered unless it is told otherwise, so the clock tree and
routing stages now call ``repair_design -case_ports``.

4.2 Ports without a buffer
--------------------------

No stage had put buffers on the ports. The clock tree stage now runs
``buffer_ports`` on inputs and outputs before the tree is built (544 input
and 452 output buffers). Clock ports and the case-analysis test controls
are left out by the command.

4.3 Hold in the shift mode
--------------------------

The flow repaired only the functional mode, in which ``clk`` and ``hclk``
have no hold relation. In the shift mode both come from the tester clock in
phase, and the ``hclk`` tree (about 120 ps at SS) is much shorter than that
of ``clk`` (about 270 ps), so the mailbox crossings missed hold. The clock
tree and routing stages now load both modes as four scenes (functional and
shift, SS and FF) and repair them together. The hold buffers on the
crossings lengthen the functional mailbox paths, whose bound is
``set_max_delay -ignore_clock_latency 1176``; that path group is now the
closest to its limit.

4.4 Left open
-------------

The unread ``hwdata[28]`` comes from the register map: with 28 fill tags no
register reads bit 28 of the mailbox write data, so synthesis drops that
bit of ``u_ahb_bridge.access_wdata``. The DRC markers lie on the supply
grid as built by the grid stage (the M6 fill patches of 54 nm by 1.536 um
under the M7 straps, and the V7 vias between the M7 and M8 straps), not on
signal routing. The mutant score is the testbench's. The record check
wants a row in ``runs/signoff.csv`` from a whole run with ``--record``,
which is left for the settled layout. None of these is a layout change, and
each stands in ``signoff/pending``.

5. Changed Layout
=================

The layout with the changes of section 4 was checked with the slack,
electrical and clock groups (``build/signoff/check2``), and with placement,
routing, grid, equivalence, LVS, structure and DRC (``check3``). All passed
but DRC, whose two grid rules stayed as in ``full1``, and structure, whose
unread input was open.

The scan stage then moved the clock gates' test enable from ``test_mode``
to ``scan_en``, and the unread ``hwdata[28]`` was listed as reserved in the
configuration. The flow was run again from the floorplan and checked with
all the groups above together (``check4``). Every check passed but DRC,
with 255 M6.W.2 and 29 V7.M7.EN.1 markers on the grid, and structure, which
failed only because its pending row no longer had anything under it. That
row was taken off the pending list, and so was the mutant row, since the
testbench now catches 30 of 30 mutants (not run here).

The table below compares the layouts.

==========================  ==========  ==========  ==========
Figure                      full1       check2/3    check4
==========================  ==========  ==========  ==========
flow SS setup WNS (func)    +97.3 ps    +18.3 ps    +55.9 ps
flow FF hold WNS            +8.2 ps     +9.5 ps     +9.5 ps
sign-off setup slack        +114 ps     +28 ps      +72 ps
sign-off hold slack         -81 ps      +9.8 ps     +9.4 ps
clock skew (sign-off)       34 ps       26 ps       29 ps
clock slew (sign-off)       32 ps       27 ps       32 ps
port skew (sign-off)        18 ps       14 ps       19 ps
slack check                 FAIL        PASS        PASS
electrical check            FAIL        PASS        PASS
clocks check                PASS        PASS        PASS
DRC check (rules failed)    2           2           2
==========================  ==========  ==========  ==========

The flow's worst setup path is the mailbox crossing under its 1,176 ps
bound, which carries the shift-mode hold buffers.

6. Unchecked
============

The last layout was not given a whole run: power, IR drop, the gate-level
and netlist simulations, crossings, the register check, coverage and
mutants were last run on the layout of ``full1``, where they passed (mutants
aside). The DRC deck ran on 85 of the die's 425 windows in each run.
