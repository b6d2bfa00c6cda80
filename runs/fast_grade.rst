.. ==========================================================================
.. fast_grade.rst
.. Runs of the 1.0 GHz grade
.. ==========================================================================

===========================
Fast Grade: 1.0 GHz Closure
===========================

1. Grade and Method
===================

The fast grade implements the revision 2 RTL again, with the bench patch of
release 1.2, for a ``clk`` period of 1.0 ns at SS, 0.63 V, 100 C (Naknek-SPM
Specification, section 9). It keeps release 1.0's outline, pins, layers and
floorplan. Every setting of the grade is in ``fast/settings.tcl``,
``fast/layer_rc.tcl`` and ``constraints/naknek_spm_fast.func.sdc``, and
``make fast-TARGET`` builds it in build/fast. The base grade's stages read
none of these files. On the working build, releases 1.0, 1.1 and 1.2 were
rebuilt after the change and their final DEFs kept the recorded SHA-256
sums (fdeffb61..., 73dfde31..., 850c1bc4...).

Every run below went through the same stages as the base grade. Each stage
now writes the worst setup path of each class at SS in ``func``
(``reports/STAGE_classes.txt``): the arbitration cycle into the SRAM
address and control pins, SRAM data, the return cycle from the SRAM clock,
clock gate enables, line-state reads, and input and output ports. The
levers were taken in the order of the specification and each was judged at
placement and after the clock tree, where the tree's real latencies first
show.

2. Trial
========

Run ``fast-trial`` synthesized the revision 2 RTL for 1.0 ns with its
logic mapped to LVT, the clock gates of the base grade (768, 420 of them
below another gate), scan, OCV and uncertainty, and placed it on the
release floorplan. Synthesis met its own estimate of the clock by none:

.. code-block:: text

   [FLOW-040] 50672 cells, 9264 of them registers, area 18084.7; the clock
   of 1000 ps is missed by 7 ps, by an estimate of the layout

The netlist measured a starting utilization of 51.84% on the fixed
outline. Placement, with ideal clocks, left every class with slack. After
the tree the worst path was an input port, and the clock gate enables had
lost the margin that ideal clocks gave them, as the table shows (slack in
ps at SS, placement parasitics).

=============  =========  ==========  ==========================================
Class          Placed     Tree        Worst path after the tree
=============  =========  ==========  ==========================================
SRAM address   +126.3     +64.5       ``credit_ok`` of port 2 to bank 11
SRAM control   +117.0     +88.2       ``credit_ok`` of port 3 to bank 12 ``we_in``
SRAM data      +165.2     +72.8       fill queue head to bank 7 ``wd_in``
SRAM return    +249.7     +186.8      bank 8 ``rd_out`` to a return register
gate enable    +132.9     +12.4       ``wb_ready`` to an inferred gate
line state     +155.9     +94.7       group pending bit to port 2's request gate
input port     +30.1      -9.9        ``wb_ready`` to the region engine's state
output port    +156.2     +104.4      ``fill_ready``
=============  =========  ==========  ==========================================

The tree's insertion delay at SS was 297.7 ps on average at the flops and
302.3 ps at the SRAMs. The trial was taken on to the end of the flow with
the base grade's margins, and the sign-off command's timing groups then
passed on it: setup +18.4 ps at SS, hold +13.5 ps at FF, and port register
skew within the 50 ps of the clocks check. The flow's routed extraction
read -7.6 ps before the routed repair and +6.7 ps after it.

3. Levers
=========

3.1 Threshold voltage
---------------------

LVT was allowed everywhere from the trial on: synthesis maps logic to LVT
alone, and RVT keeps the special cells and stays free for the layout's
repairs. No cone failed after the later levers, so no SLVT was freed and
the SLVT share is 0. The repairs after placement and after global routing
moved cells on paths with slack back to RVT, so the final layout holds
16,451 LVT and 48,236 RVT cells (section 8).

3.2 Clock structure
-------------------

In the trial, as in releases 1.0 to 1.2, synthesis inferred a gate for the
registers of each enable, also behind the 88 gates of the RTL, so 420 of
its 768 gates were clocked by another gate. Each such level adds a gate
delay to the insertion and clocks the upper gate's enable register earlier
than the flops it feeds. Run ``fast-b`` set ``synth_nested_clock_gates 0``:
registers behind a gate of the RTL keep their enable multiplexers, and no
gate is clocked by another. The netlist has 348 gates, none nested, and
1,391 fewer cells, because the inferred nested gates cost more than the
multiplexers that they replaced. The insertion fell by 14 ps and the
enable paths gained 25 ps after the tree.

3.3 Synthesis for speed
-----------------------

Synthesis of ``fast-b`` still met its clock with 6 ps to spare and then
traded the rest of the period for area. Its log said that a build for
speed would keep about 209 ps (tools notes, section 3). Run ``fast-c``
synthesized for speed at high effort: the estimate came to 843 ps, for
4,321 more cells and 340 um2 (5.1%) more standard-cell area than
``fast-b``. The starting utilization rose to 52.42%.

The table gives the three runs at placement and after the tree (setup at
SS in ``func``, ps, placement parasitics).

==============================  ============  ============  ============
Figure                          fast-trial    fast-b        fast-c
==============================  ============  ============  ============
cells synthesized               50,656        49,265        53,586
clock gates, nested             768, 420      348, 0        348, 0
synthesis estimate              missed by 7   met by 6      843 ps
placed WNS, ideal clocks        +30.1         +41.8         +108.2
WNS after the tree              -9.9          +9.8          +48.4
gate enable after the tree      +12.4         +37.1         +48.4
SRAM address after the tree     +64.5         +82.8         +154.8
insertion at SS, flop mean      297.7         283.7         273.9
==============================  ============  ============  ============

3.4 Placement and RTL
---------------------

After ``fast-c`` no path class was within 40 ps of failing after the tree,
and the global route and the routed block kept positive slack in every
class (section 7), so neither placement of particular cones nor an RTL
change was needed. Revision 3 was not written.

4. Hold at the SRAM Inputs
==========================

The general hold repair puts many of its SRAM cells on the net from the
select to the pin, where every branch of the select, the arbitration path
included, passes them. On release 1.0's layout the census table below
finds 75 hold cells at address pins, 2 at ``we_in`` pins and 1,009 at data
pins in that position.
The SRAM step of ``fast-e`` (``flow/sram_hold.tcl``, on when the settings
set ``sram_hold_on_branches``) runs before the general hold repair after
the tree and after global routing. For every SRAM input under the hold
margin at FF, it finds the select that drives the pin alone, and puts a
delay cell on each of the select's inputs whose own hold path is under the
margin and whose setup path has the stage's margin plus three times the
needed delay to spare. The nets from the selects to the pins are then kept
from the general repair. On ``fast-e`` the step added 164 cells after the
tree and 114 after global routing, and left no branch for lack of setup
room.

The buffer census of ``fast-e`` (``make buffer-census``) found no hold
cell at an address, ``ce_in`` or ``we_in`` pin. It lists the hold cells at
SRAM inputs by branch:

.. code-block:: text

   pin      position           branch             source                    cells  chains
   addr_in  before the select  write-buffer row   u_arbiter.buffer_row      31     23
   addr_in  before the select  flush              u_region_engine           7      4
   addr_in  before the select  other              u_arbiter.core_aged_seen  4      2
   addr_in  before the select  other              u_arbiter.pointer         2      2
   we_in    before the select  other              u_arbiter.buffer_valid    6      5
   wd_in    at the pin         all branches       -                         2      2
   wd_in    before the select  write-buffer data  u_arbiter.buffer_data     1315   964
   wd_in    before the select  fill               u_fill_tracker            54     41

The two data-pin cells at the pin come from the general repair, on pins
that no select drives alone, whose nets the step does not keep. Data pins are not on the arbitration path, so
the census lists them and does not fail on them. A census of a copy with
one branch cell moved to an address pin fails (``make
buffer-census-bad``). The worst arbitration path of every stage report
carries no hold cell.

5. Margins and Correlation
==========================

The trial's sign-off run gave each stage's loss to sign-off over its 1,000
worst endpoints (``make correlate`` against the trial's timing groups):

.. code-block:: text

   check  stage    margin      WNS   WNS so    mean     p99     max  failed  covered
   setup  place     130.0     30.1     18.4   +56.8  +102.6  +112.5       0      yes
   setup  cts       115.0     -9.9     18.4   +17.3   +59.1   +68.7       0      yes
   setup  groute     30.0     26.8     18.4    +8.0   +34.8   +37.7       0       no
   setup  route       5.0     -7.6     18.4   -17.1    +8.2   +28.0       0       no
   hold   cts        10.0      6.6     13.5   -16.1    -8.2    -3.5       0      yes
   hold   groute     15.0     12.1     13.5    -0.4    +0.3    +2.4       0      yes
   hold   route      10.0      8.9     13.5    -0.2    +0.7    +2.7       0      yes

The flow's routed extraction read those endpoints 17 ps pessimistic on
average, as at the end of ECO 2, but one endpoint lost 28 ps to sign-off,
so the base grade's routed setup margin of 5 ps did not cover it, and the
global-route margin of 30 ps did not cover a loss of 37.7 ps. The fast
grade's settings raise the global-route setup margin to 45 ps and the
routed one to 30 ps. The hold margins covered their losses and stay. The
trial already met both flow results of the requirements: 90.6% of the
1,000 worst sign-off endpoints within 30 ps at global route, and the WNS
8.4 ps apart.

6. Pins
=======

Run ``fast-1`` took the margins above and passed every group of the sign-off
command (setup +61.9 ps, hold +13.1 ps), and its views failed two of the
project's checks. The pin placer had put 837 of the 1,013 signal pins
elsewhere within their edge regions than release 1.0, because it places
them by the netlist's connections, so the abstract's pins differed from
release 1.0's:

.. code-block:: text

   lef_pins: pin core0_req_valid differs
   lef_pins: FAIL, 837 of 1015 pins differ from .../views/naknek_spm.lef

The fast grade's floorplan now takes a pin table generated from release
1.0's floorplan DEF (``make pin-table``, ``fast/pins.tcl``), which creates
each pin with release 1.0's exact shape. The pin command alone would have
widened the 128 west-edge M6 pins, 69 nm wide, by 1 nm. The floorplan DEF
of the next run had every pin entry equal to release 1.0's. The portable
SDC check also failed on ``fast-1``, by exactly 176 ps on every group,
because the timing models and the check's reference read the base grade's
functional constraints (1.176 ns). They now read the grade's own.

7. Final Run
============

Run ``fast-2`` built the grade with the pin table, and the release run
``release-1.3`` rebuilt it from a clean checkout of commit f54b9b4 with an
empty build folder, to the same final DEF (SHA-256 5314ffac...). A sign-off
run beside the release was stopped by the memory limit, so the sign-off
figures are the release run's: SIGNOFF PASS with the release bars, 29
checks passed, and every project check of the grade passed on the layout.

.. code-block:: text

   SIGNOFF PASS naknek_spm_fast: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The worst path of each class on the flow's routed extraction, in ps at SS,
is given below. Sign-off read the worst endpoint at +53.3 ps against the
flow's +38.4 ps.

=============  ========  =====  ==============================================
Class          Slack     Hold   Worst path
                         cells
=============  ========  =====  ==============================================
SRAM address   +44.4     0      ``credit_ok`` of port 0 to bank 14 ``addr_in``
SRAM control   +48.0     0      port 3 request valid to bank 8 ``we_in``
SRAM data      +105.3    0      region engine line to bank 5 ``wd_in``
SRAM return    +201.9    0      bank 15 ``rd_out`` to the flush data register
gate enable    +38.4     0      fill intake line to a fill queue gate
line state     +89.4     0      group valid bit to a write-buffer data register
input port     +62.8     1      ``core0_rsp_ready`` to port 0's output data
output port    +87.1     0      ``fill_ready``
=============  ========  =====  ==============================================

The margin table of the release run (``make correlate``) shows every loss
after global routing covered and no endpoint that met a stage's margin
failing at sign-off. The placement margin did not cover its largest loss,
which the tree and the repairs after it spend on purpose.

.. code-block:: text

   within 30 ps      984 of 1000 (98.4%, at least 90%)
   WNS             global route 59.9 ps, sign-off 53.3 ps, difference +6.6 (at most 20)
   check  stage    margin      WNS   WNS so    mean     p99     max  failed  covered
   setup  place     130.0    109.6     53.3   +91.4  +133.1  +137.9       0       no
   setup  cts       115.0     36.5     53.3   +45.0   +89.6   +92.4       0      yes
   setup  groute     45.0     59.9     53.3   +10.4   +22.4   +32.3       0      yes
   setup  route      30.0     38.4     53.3   -14.8    -5.3    -1.0       0      yes
   hold   cts        10.0      8.9     11.1   -13.3    +0.5    +3.0       0      yes
   hold   groute     15.0     14.4     11.1    -0.2    +0.8    +3.4       0      yes
   hold   route      10.0     11.4     11.1    +0.3    +0.8    +1.2       0      yes

The buffer census found no hold cell at any SRAM pin: 1,544 SRAM-input hold
cells, all before their selects (1,494 on write-buffer data branches, 26 on
write-buffer row branches of address pins, 11 on fill branches, 10 on
write-buffer mask branches, and one each on a flush, a ``ce_in`` and a
``we_in`` branch).

8. Against the Base Grade
=========================

The table compares the fast grade's release run with the base grade's
release 1.2 (ECO 2 configuration, run ``release-1.2``, whose figures the
release 1.3 run gave again). Power is on each grade's own workload at TT,
with the SRAMs' full-activity figure of each grade.

==========================================  ===================  ===================
Figure                                      Release 1.2          Fast grade
==========================================  ===================  ===================
``clk`` period                              1.176 ns             1.0 ns
setup slack, ``func`` SS                    +28.1 ps             +53.3 ps
hold slack, FF                              +8.7 ps              +11.1 ps
port register skew                          18.4 ps              10.5 ps
clock arrival at SS (mean), skew            273 ps, 30 ps        262 ps, 21 ps
clock gates, nested                         768, 420             348, 0
LVT, RVT, SLVT cells                        3,461, 57,951, 0     16,451, 48,236, 0
hold cells (SRAM, port, scan, clk flops)    2,481 (876, 1,220,   4,233 (1,544, 1,511,
                                            186, 199)            816, 362)
cells synthesized, placed                   51,247, 61,412       53,586, 64,687
starting, final utilization                 51.98%, 54.4%        52.42%, 55.0%
standard-cell area                          8,682.6 um2          8,911.5 um2
power (SRAM, clock, sequential,             74.51 mW (67.65,     87.62 mW (79.20,
combinational)                              2.67, 1.99, 2.20)    3.27, 2.41, 2.73)
IR drop, VDD and VSS                        0.79%, 1.02%         0.92%, 1.20%
wire length, overflow, DRC                  741,304 um, 0, none  730,875 um, 0, none
global-route slack within 30 ps, WNS gap    99.8%, +16.6 ps      98.4%, +6.6 ps
==========================================  ===================  ===================

The flow-result row of the base grade is release 1.0's, since the ECOs
have no global route of their own.

9. What Failed or Went Unchecked
================================

- ``fast-1`` failed the abstract pin check and the portable SDC check
  (section 6); both causes were fixed before the release run.
- A run of the sign-off command on ``fast-2`` was stopped by the machine's
  memory limit while the release run's own sign-off ran beside it; its
  figures come from the release run.
- The trial met sign-off timing at 1.0 ns before any lever but LVT, so the
  plan's expected gap of 40 to 115 ps on the worst paths of release 1.0
  did not appear with LVT logic. The other levers were judged at placement
  and after the tree all the same, and kept.
- The census places hold cells that lie further up a branch than the
  select's input from their recorded hold paths, which keep the 20 worst
  endpoints of each cell; a cell whose SRAM path falls outside those would
  be missing from the branch table.
- ``make fast-bench-bad`` was run by hand for this release. ``make
  signoff`` runs it from release 1.4 on.
- Power and IR drop rest on the SRAM's typical view and are estimates, as
  for the base grade.
