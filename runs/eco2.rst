.. ==========================================================================
.. eco2.rst
.. ECO 2 power and area recovery on release 1.1
.. ==========================================================================

=============================================
ECO 2: Power and Area Recovery
=============================================

1. Change and Method
====================

ECO 2 recovers power and area on release 1.1's routed block without a change
of function: hold buffers that the extracted layout does not need, cells
that can go one size down, and LVT cells whose paths have slack. It is
``flow/eco2.tcl``, a stage on ECO 1's final database as ``make signoff``
rebuilds it (final DEF SHA-256 73dfde31...), followed by the routed repair
stage, extraction, the final DEF, netlist and GDS. Every decision is timed
on the flow's extraction with fill in place, at SS, TT and FF in both
modes, against the routed margins of the flow (setup 5 ps at SS, hold
10 ps).

The passes run in this order:

1. Hold chains. Every run of hold buffers in series is taken out, its loads
   joined to the net that fed it, and the touched nets routed again. After
   extraction, each chain that a path under either margin passes through is
   put back exactly as it was (cells, names, places and nets), and the
   rounds repeat until no path fails. SRAM-input chains are done first, the
   others after. Removal goes first because it must be timed on routed
   wires with the chain out, and it gives setup slack back.
2. One size down. Cells off the clock networks go to the next smaller drive
   of their family, where it has less area, in batches by falling slack,
   while setup through the cell stays 5 ps above its margin and no slew,
   capacitance or fanout limit breaks. Their nets are routed again. Cells
   near a violation that the router leaves, or on or loading a net of a
   path that fails after extraction, go back to their old size. A smaller
   cell moves its pins, so this pass comes before the last extraction. It
   slows paths, which helps hold.
3. Threshold voltage. LVT cells off the clock networks go to their RVT twin
   where the worst setup path through the cell stays at or above the margin
   (with a 2 ps guard) at SS on the extraction. Twins have the same size,
   pins and obstructions but for the implant layers (``make eco2-vt-twins``
   compares the LEFs), so no wire moves. This pass comes last, on the final
   extraction, and takes the setup slack that is left.

A pass that has not converged after four rounds (eight for sizes, which
also mend routing violations) puts back what still fails, or stops the
stage. Flops, clock gates, clock-tree cells and tie cells are left alone,
so the clock tree, its sinks and the scan order stay as they were. Hold
buffers on scan hops may go.

2. Estimate
===========

``make eco2-estimate`` derived the expected savings before the stage was
run in full, from ECO 1's sign-off extraction and per-cell power table (run
``release-1.1``) and from a trial of the hold pass alone on ECO 1's final
database. The table gives the workload power at TT by threshold voltage and
class of cell, in mW. Standard-cell leakage is 0.012 mW in all; the
2.06 mW of leakage in the power report is the SRAMs', so the swap to RVT
can save little.

=====  ==========  ======  ========  =========  =======
Vt     Class       Cells   Internal  Switching  Leakage
=====  ==========  ======  ========  =========  =======
LVT    buffer      2,166   0.0318    0.2452     0.0019
LVT    clock       2,079   1.0774    1.3395     0.0069
LVT    logic       2,559   0.0280    0.1010     0.0029
LVT    sequential  39      0.0402    0.0010     0.0001
RVT    buffer      12,910  0.1275    0.8723     0.0010
RVT    clock       768     0.1877    0.0547     0.0002
RVT    hold        3,890   0.0876    0.0802     0.0002
RVT    logic       29,176  0.2564    0.4916     0.0032
RVT    sequential  9,226   1.8111    0.1443     0.0027
SRAM   macro       16      36.6221   0.1649     2.0624
=====  ==========  ======  ========  =========  =======

The hold pass trial took every chain out and timed it out at every corner
and mode on routed wires. Of the 1,841 SRAM-input buffers it kept 972 out
(65.9 um2), and of the other 2,049 it kept 457 out (27.5 um2). The buffer
census had marked 1,239 SRAM-input buffers as not needed by slack less
delay (Hold and Clock-Tree Buffers, section 3). On the ECO 2 layout it
still marks 542 of the 876 that stay so, although each of their chains put
a path under the margin when it was out, so slack less delay is no safe
guide at the SRAM inputs. The sizes and swaps
were screened on the sign-off extraction: 5,636 of 6,086 cells could go one
size down (93.4 um2) and 3,405 of 4,725 LVT cells to RVT. The expected
saving counts each removed buffer's internal and leakage power, and scales
the internal and leakage power of each resized or swapped cell by the ratio
of its new to old cell at the default activity.

===================  ==========  ==========
Recovery             Power mW    Area um2
===================  ==========  ==========
hold buffers         0.0188      93.41
one size down        0.0398      93.43
LVT to RVT           0.0108      0
total                0.0694      186.84
===================  ==========  ==========

The goals of the configuration are release 1.1's figures less half of
these: power at most 74.646 - 0.035 = 74.611 mW, and standard-cell area at
most 8,863.46 - 93.4 = 8,770.0 um2. The stage adds no cell, and the repair
stage adds some only where the stage ends under a margin, so the estimate of
added cells is 0 and its goal too.

3. Development Runs
===================

The runs below were made on the working build from ECO 1's final database.
Slack is the flow's own at the end of the ECO stage, setup at SS and hold at
FF, and the last row the sign-off command's.

=============  ===============================================  =========  =========  ======
Run            Change                                           Setup ps   Hold ps    Limits
=============  ===============================================  =========  =========  ======
``eco2-dev1``  hold pass alone, fill taken out for the stage    +36.8      +9.4       0
``eco2-dev2``  all passes; any smaller size; routing            n/a        n/a        47
               violations left, so no extraction
``eco2-dev3``  smaller sizes only with less area; cells near    +3.9       +8.5       373
               violations go back
``eco2-dev4``  slew check mended, limits checked after the      +6.2       +7.0       18
               reroute, guard on the swaps
``eco2-dev5``  fill in place for every extraction; a failing    +7.7       +10.0      0
               path after the size pass also puts chains back
``eco2-so1``   sign-off of ``eco2-dev5``                        +28.1      +8.7       0
=============  ===============================================  =========  =========  ======

On ``eco2-dev1`` six endpoints ended under the hold margin on paths through
SRAM-input chains that the first class had kept out: routing the second
class's nets moved them by about a picosecond. The chains of all classes
now stay in one list, so a later round puts any of them back.

On ``eco2-dev2`` the size pass took 5,609 cells one size down and routed
their nets again. The router left 47 spacing and short violations on M1
at pins of resized cells and their neighbours, and the extraction refused
the layout. Only sizes with less area are now tried, and each cell within
1 um of a violation, or named by it, goes back before the nets are routed
again.

On ``eco2-dev3`` the stage ended with 373 slew violations, up to 112 ps
over the 320 ps limit at the loads of downsized drivers. The check of
limits read the violator report's last word as a number, but it is
``(VIOLATED)``, so it never took a swap back. With that mended, and the
limits also checked after each reroute, ``eco2-dev4`` ended with 18 slew
violations of under 3 ps and setup down from 8.1 to 6.2 ps, all of it
appearing when fill was laid at the end: fill adds capacitance to the wires
above it. Its worst hold endpoint (7.0 ps) had no resized cell on its path;
the chain between the port buffer and the flop had been kept out in the
hold pass, and the reroute of 14,586 nets moved it. In ``eco2-dev5`` fill is
laid after every edit and before every extraction, and a path that fails
after the size pass also puts its removed chains back (14 chains). The
stage ended on every margin with no limit broken, so the repair stage
copied its database, and ``eco2-so1`` passed every group of the sign-off
command but the record, which had no row yet. The same layout was signed
off again with ``--record`` (run ``eco2-record``, SIGNOFF PASS, 29 groups),
which wrote ECO 2's rows of runs/signoff.csv with the same figures.

4. Results
==========

The figures of ECO 2 against release 1.1 are listed below, both from the
sign-off command (run ``eco2-so1`` for ECO 2, ``release-1.1`` for release
1.1) and the project's checks on the same layouts.

=============================  ===============  ===============
Figure                         Release 1.1      ECO 2
=============================  ===============  ===============
power, workload at TT          74.646 mW        74.508 mW
macro power                    67.649 mW        67.646 mW
clock power                    2.666 mW         2.671 mW
leakage power                  2.082 mW         2.078 mW
combinational power            2.331 mW         2.197 mW
sequential power               1.999 mW         1.994 mW
standard-cell area             8,863.5 um2      8,682.6 um2
hold buffers (census)          3,890            2,481
  SRAM inputs                  1,841            876
  port inputs                  1,339            1,220
  scan hops                    379              186
  between clk flops            331              199
LVT logic cells                6,843            3,461
RVT logic cells                55,978           57,951
LVT and RVT fill cells         8,016, 88,784    8,832, 90,463
cells removed, resized, added                   1,409, 7,944, 0
cells moved                                     0
nets routed again                               15,410
setup slack, ``func`` SS       +63.5 ps         +28.1 ps
hold slack, FF                 +13.2 ps         +8.7 ps
IR drop, VDD and VSS           0.79%, 1.02%     0.79%, 1.02%
port register skew             17.4 ps          18.4 ps
wire length                    740,811 um       741,304 um
=============================  ===============  ===============

Both power figures are the sign-off command's at TT with the activity of
the same workload run (``+test=workload``), which the erratum patch leaves
as it was; only the netlist it is simulated on differs. The power fell by
0.138 mW, twice the estimate. By the sign-off command's
per-cell table, the removed hold buffers saved 0.060 mW (0.023 internal and
0.037 switching, which the estimate left out), and the combinational cells
0.074 mW (0.041 internal and 0.030 switching). The clock's power rose by
0.005 mW, all of it switching; the cause was not traced. The area fell by 180.9 um2. The release 1.1 hold
buffer figures are release 1.0's census, since ECO 1 added none. The LVT
logic cells left are the 2,079 clock-tree buffers, which the frozen clock
tree keeps, and cells whose paths have no slack to give. Fill is laid again
on the freed sites.

The sign-off command counts 7,944 resized cells: 5,369 one size down and
2,575 swapped to RVT in place (3,382 swaps less those of cells that had
also gone one size down). The stage first reported 8,638, because it
counted fill cells laid again under their old names with another master;
it now leaves fill out. It removed the wires of 14,537 nets, and sign-off
counts 15,410 rerouted nets, since the router also moved wires of
neighbouring nets.

On the ECO 2 layout the scan shift simulation passed on all eight chains
(1,163, 1,162, 1,163, 1,156, 1,155, 1,155, 1,155 and 1,155 elements), the
routed checks passed, the abstract equalled release 1.0's, the equivalence
tool proved ECO 2's routed netlist equal to ECO 1's (and found a copy with
an output buffer made an inverter not equivalent), and all 44 master pairs
swapped in place (2,575 cells) had equal LEF geometry.

5. Erratum of Revisions 1 and 2
===============================

The Interface Datasheet said that an OPEN racing the close of its own tag
returns code 2 or 0. A trace showed that revisions 1 and 2 return code 4
when the core domain serves the OPEN in the cycle after the close, since
the fill tracker's overlap flag is registered, and that an OPEN of another
tag or a REGION_CMD over the closed range is refused for one cycle longer
in the same way. The RTL stays as it is. Section 8.3 and the ordering
table of the datasheet now state the behaviour as an erratum, with what
software does about it, and ``eco/eco2/tb.patch`` adds to the fill run a
sweep of twelve OPENs of the closing tag, one cycle apart, each checked
against the amended rule (Naknek-SPM Verification, section 7.6). The
patched bench passes its twelve runs in Verilator and the simulator, the
revision 2 bench still passes unchanged, and ``make eco2-bench-bad``
catches both bad variants (overlap flag two cycles late, closing tag
counted free) by the new check's own message.

6. Flow Review Fixes
====================

Three findings on ECO 1's flow were mended without a change to release 1.0's
or release 1.1's final DEF. The working build rebuilt both after the fixes,
from synthesis on, with SHA-256 fdeffb61... and 73dfde31..., and so did the
release run (section 7).

- The ECO 1 stage's own timing read shift-mode hold near -30 ps. The cause
  was not the new sinks' clock arrival, which its session and a fresh one
  read alike (178.8 ps at ``park_count[15]``), but the shift constraints'
  hold exception from ``hclk`` to the functional D pins, whose pin list is
  taken when the constraints are read, before the new flops existed. The
  stage now reads the constraints again after writing its database. Its
  worst hold reading in ``shift`` at FF went from -32.25 to +11.80 ps,
  equal to a fresh session's, and all 41,854 hold and 21,122 setup
  endpoints agree with it within 0.01 ps.
- The detailed routing time limit was read and passed but applied only by
  the router's hook, whose limit also changes how the router spends the
  last quarter of it. The limit is removed from the stages and the hook.
- Synthesis of the block, of the revision 2 RTL and of ECO 1's delta now
  reruns on a content stamp of its inputs, as the layout stages do.
  ``platform.tcl`` named the checkout's absolute path to the wire values
  file, so a checkout at another place changed its content and every stage
  ran again; it now names the file from the project root. The repair
  stage's copy of a database that meets its margins is dated now, so make
  no longer runs that stage again on every call. Touching every file, as a
  fresh checkout does, then reruns nothing, and a change of one RTL file
  resynthesizes once.

7. Release Runs
===============

Release 1.2 is commit b91f7d3. ``make signoff SIGNOFF_FLAGS=--release`` ran
on a clean checkout of it with an empty build folder (run ``release-1.2``),
in 151 minutes (4 threads a stage, 8 for detailed routing and the sign-off
command), and make ended with
status 0. It rebuilt release 1.0's final DEF (SHA-256 fdeffb61...), ECO 1's
(73dfde31...) and ECO 2's (850c1bc4...), each equal to the working build's,
and all three configurations gave SIGNOFF PASS with the release bars and
nothing open:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS naknek_spm: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 288 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS naknek_spm-eco1: 30 passed; not applicable: antenna,
                rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 226 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS naknek_spm-eco2: 30 passed; not applicable: antenna,
                rebuilt, levels, faults

The record group compares each configuration's figures with the rows in
``runs/signoff.csv``, so every figure of the three configurations equalled
that of the earlier runs (``release-1.1`` for the first two, ``eco2-record``
for ECO 2); the ECO 2 figures in section 4 hold for the release. Every
project check passed on the three layouts. On the ECO 2 layout: the routed
checks, the scan shift on all eight chains (and the broken link caught), the
equivalence proof of ECO 2's routed netlist against ECO 1's (and the
inverter copy found different), the views with the abstract equal to
release 1.0's, the buffer census (2,481 hold buffers in 1,375 chains), the
LEF check of the 44 swapped master pairs, and both erratum bad variants
caught by the OPEN race check's own message. The estimate stage gave the
same savings as in section 2 (0.0694 mW, 186.84 um2). The damaged inputs
of the project's checks failed as they must; their ``FAIL`` lines in the
log are those cases.

The landing checks (``.ci/run`` on a clean clone with an empty home
folder) passed on commit b91f7d3: 9 passed, 0 failed, in 15 minutes.

8. What Failed or Went Unchecked
================================

Sign-off reads hold at FF 1.3 ps under the flow's extraction here
(+8.7 ps against +10.0 ps), where on ECO 1 it read 1.4 ps over. Hold is met
at every corner, but under the 10 ps that the flow's margin aims for. The
estimate leaves out the switching of the removed buffers' nets and of the
smaller input pins, so it read half the saving. The trial that sets the
hold part of the estimate is timed on the flow's extraction, since the
joined nets exist only once routed; that extraction reads about 8% more
wire capacitance than the sign-off command's. The DRC deck
judged 85 of the 425 windows.
