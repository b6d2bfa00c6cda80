.. ==========================================================================
.. derivative.rst
.. Runs of the 16 KB derivative
.. ==========================================================================

===========================================
16 KB Derivative: Trial, Freeze and Closure
===========================================

1. Configuration and Method
===========================

The derivative ``naknek_spm_16k`` is revision 3 of the RTL at 256 lines,
with sixteen ``fakeram7_128x64`` macros (Naknek-SPM Specification, section
10). Every setting of it is in ``16k/settings.tcl``, ``16k/layer_rc.tcl``,
its own constraints and its own sign-off configuration, and
``make 16k-TARGET`` builds it in build/16k. The shared stages read the top's
name, the SRAM master and the grid's M5 density from the grade. On the
working build, releases 1.0 to 1.3 rebuilt from synthesis with the changed
scripts to their recorded final DEFs (``make check-released``).

The runs below went through the same stages as the 32 KB block, with the
per-class path reports at each stage (the arbitration cycle into the SRAM
address and control pins, SRAM data, the return cycle, clock gate enables,
line-state reads, input and output ports).

2. Trial
========

2.1 Synthesis and outline
-------------------------

Run ``16k-trial`` synthesized revision 3 at 256 lines for 1.176 ns with the
base grade's synthesis settings, scan flops, clock gates, OCV and
uncertainty. It gave 41,136 standard cells (41,152 with the 16 SRAMs),
7,574 of them registers, against the plan's estimate of 46,000, so the
estimate is replaced by the count.
``NUM_TAGS`` stays 28 and no logic was added or removed. Synthesis met its
own estimate of the clock with 3 ps to spare.

.. code-block:: text

   [FLOW-040] 41152 cells, 7574 of them registers, area 11280.3; the clock
   of 1176 ps is met with 3 ps to spare, by an estimate of the layout

The outline was found as for the 32 KB block, from the areas measured on
the floorplan database after the scan swap and the taps
(``make 16k-outline-step``). Two steps converged.

=============================  ==================  ==================
Quantity                       Step 1              Step 2 (frozen)
=============================  ==================  ==================
die                            196.830 x 131.220   192.780 x 128.520
core                           192.510 x 126.900   188.460 x 124.200
standard cells                 6,328.7 um2         6,328.7 um2
taps                           88.4 um2            86.8 um2
SRAMs                          5,778.4 um2         5,778.4 um2
starting utilization           49.92%              52.10%
channel                        14.634 um           13.662 um
spine                          83.70 um            81.00 um
=============================  ==================  ==================

The first step's core of 188.46 um was below the 192 um minimum that had
been carried over from the 32 KB arrangement. That figure belongs to the
42 um macro, so the minimum was derived again for this arrangement
(182 x 88 um, Specification, section 10.5) before the second step.

2.2 Arrangement
---------------

The base arrangement was kept: two rows of eight, four facing pairs a row,
the logic spine between. With the half-height macro the channels shrink to
13.662 um and the spine grows to 81 um. It was judged at global route on
the trial: after the router's extra iterations no layer overflowed, and the
tightest routing cell (2.3 um square at x 79.8 um, y 5.7 um, at the pin edge
of bank 3 in the south row) stood at 115% of what detailed routing can
fill, over 0.8% of the die. Detailed routing finished with no violation.
The arbitration cycle kept its slack through the flow, as the table shows
(setup slack in ps at SS, ``func``).

=============  =========  ==========  ==========
Class          Placed     Tree        Routed
=============  =========  ==========  ==========
SRAM address   +282.8     +196.9      +163.2
SRAM control   +252.6     +166.6      +150.1
SRAM data      +262.4     +207.0      +184.0
SRAM return    +439.5     +382.4      +365.2
gate enable    +279.4     +152.7      +135.9
line state     +253.5     +166.4      +161.1
input port     +207.1     +172.9      +180.3
output port    +296.4     +180.2      +218.0
=============  =========  ==========  ==========

Placed setup was +200.8 ps, well inside the 5% of the period asked of the
trial, so no path needed a change of revision 3. Two other arrangements were
considered and not run. Four rows of four would leave a 37.8 um spine,
below the 44 um minimum, with 552 escapes in a channel. Macros turned to
face the spine would lay their M4 supply stripes across the rows and need
another SRAM grid.

2.3 Grid
--------

A first placement of the derivative on the base grid, with the 32 KB
block's RTL in place of revision 3, read 0.83% (VDD) and 1.20% (VSS) in the
placed-design estimate (``make 16k-ir-trial``, typical corner, 1.8 mW per
SRAM, logic at a toggle rate of 0.2), against 0.50% and 0.69% for release
1.0's placed design. The worst points were the SRAMs' supply pins. With
the M5 straps at twice the density, the same placement read 0.49% and
0.69%, and the trial read 0.46% and 0.88%. The sign-off IR check on the
trial's routed layout gave 1.10% (VDD) and 1.25% (VSS) at 75.0 mW, within
the 2% limit. Both figures rest on the SRAM's typical-only view and are
estimates.

2.4 Sign-off timing and correlation
-----------------------------------

The trial ran to GDS with the base grade's margins and RC table, and the
sign-off command's timing and layout groups then passed on it: setup
+149.4 ps at SS, hold +15.8 ps at FF, power 75.0 mW. The correlation of the
1,000 worst endpoints gave the margins and the refit below.

.. code-block:: text

   within 30 ps      921 of 1000 (92.1%, at least 90%)
   WNS             global route 149.2 ps, sign-off 149.4 ps, difference -0.2 (at most 20)
   setup  place     130.0    200.8    149.4   +64.6  +113.4  +130.4       0       no
   setup  cts       115.0    149.9    149.4    -5.3   +32.8   +36.9       0      yes
   setup  groute     30.0    149.2    149.4    +4.4   +29.5   +37.5       0       no
   setup  route       5.0    135.9    149.4   -14.6   +23.7   +24.4       0       no
   hold   cts        10.0      8.1     15.8   -13.9    +0.5    +1.4       0      yes

The global-route and routed margins of the base grade did not cover the
largest losses (37.5 and 24.4 ps), so the derivative takes 40 and 30 ps,
and 135 ps at placement for its 130.4 ps. The per-layer R and C were
refitted to the trial's extraction on the global router's lengths, which
brought the capacitance error of all nets of 10 um and more from 16.2% to
12.8%.

3. Freeze
=========

Revision 3 was frozen with its arbiter change of commit 871601b (section
4.2), and the outline with commit 8206d64 (section 4.3). The frozen outline
is held as given figures in ``16k/settings.tcl``: the die is
192.186 x 128.520 um (ratio 1.4954), the core 187.866 x 124.200 um, and the
starting utilization 52.26%. The floorplan check fails on any other die, on
a starting utilization more than 0.5 points from 52% and on a ratio more
than 0.5% from 1.5, and ``make 16k-check-floorplan`` shows it failing on a
grown copy. The die area joined the derivative's locked limits for
release 1.4 as an outline goal of 24,697 to 24,702 um2, with a cells
ceiling of 82,300, twice the trial's 41,136 standard cells. CI measures the
goal on the placed design.

4. Closure
==========

4.1 Runs ``16k-1`` and ``16k-2``
--------------------------------

Run ``16k-1`` took the refitted margins and RC table. Its global-route
repair traded slack for area down to +84.1 ps (from +161.7 ps before it)
and the routed block read +55.4 ps, both above their margins. Its sign-off
run was stopped when the four-state check failed (section 4.2).

Run ``16k-2`` carried a first fix of that failure. The portable SDC check
of its views then found the shift mode's reference SDC naming the 32 KB
macro: the layout stages had read the base grade's shift SDC, which the
parent make exported, because the grade's target dropped the base grade's
layout paths but not that one. ``make 16k-TARGET`` now drops it too, and
the tree and routing stages ran again from the placed design.

4.2 Four-state check
--------------------

The four-state check failed on the derivative's bench, at 256 and at 512
lines alike:

.. code-block:: text

   BENCH FAIL: at 1398: core1 load word 0x03a (line 7) taken at 1395: load
   returned 0x392c1806xxxxxxxx, expected 0x392c1806bd815f99/ff

In bank 10 the first store since power-up was captured in the cycle
before an OPEN drain began. The registered OPEN range compare then read a
write-buffer row that had never been written, so the forced write-back was
unknown, and through the idle term (``~forced``) so was the write-back
itself. The merge phase then took an unknown mask, and the entry stayed in
the buffer and forwarded unknown bytes to the later load. The same run
fails on revision 2's RTL, and passes when the block starts from random
two-state values, so it is a pessimism of four-state simulation and no
fault of the silicon. The fast grade's bench never lined a bank's first
store up with an OPEN drain, so the released configurations' own checks
pass.

A first fix gave the row a reset. The checker then found revision 3 apart
from revision 2 at an idle SRAM's address pins after any reset that follows
a store, so that fix was withdrawn. The idle term now leaves out
``~forced``, which the OR beside it covers, so the write-back's logic
function is revision 2's, and an unknown forced flag no longer makes an
idle bank's write-back unknown. The four-state check passes at 256 and 512
lines.

4.3 Tile check and outline
--------------------------

The views' tile check places two copies side by side, R0 and then R0
beside MY. On the 192.780 um die the mirrored copy's stripes held only
seven free M7 tracks and six of its M5 pins missed both M5 patterns by
6 nm, so nothing routed. The 32 KB block's die is in a phase with the M5
and M7 tracks (modulo 0.192 um) that puts a mirrored copy's pins on the
second M5 pattern, so the derivative's die was moved to the nearest width
in that phase, 11 sites narrower (section 3). A mirrored copy of run
``16k-5`` then has eight free tracks in every stripe and routes with no
open net.

One fault of the tile check remains. In the check's tile, with 10.368 um
between the copies and the tile's north and south edges, the router takes
two of the four nets that cross the copies on M7 (track 7 of stripe 100 of
the left copy, and of stripe 120 of the mirrored copy) around the copy,
220.904 and 176.640 um long for 148.856 um. The check stays as it is and
fails, and the item is the one row of signoff/pending.

Four causes were weighed, one after the other:

1. *The mirrored copy's tracks* (attempt 1, the outline change of section
   3). On the first frozen width the mirrored copy's pins and stripes
   missed the tile's tracks. Moving the die into the 32 KB block's phase
   put them on track; the two detours stayed.
2. *The abstract* (attempt 2). The global route of ``a_over_last`` was
   read from the guides the check now writes: the net leaves M7 in the
   first cell row at the tile's south edge, runs up on M3 to 9.69 um, just
   below the copy, goes east on M2 to the gap between the copies (201.78
   to 202.35 um), up on M3 and back west on M4 along the north edge. The
   copy's east edge lies 35 um from the track. Kept to its first route
   (below), the net stays on M7. Its cell
   column (0.57 um wide, 165.87 to 166.44 um) holds only tracks 6 and 7
   of the stripe; the rest of the column is reserved M7. The column of
   ``b_over_last`` (391.59 to 392.16 um) holds tracks 5 to 7 of its
   stripe. The abstract's M7
   obstructions are the 32 KB block's, rectangle for rectangle at the same
   x, so the 32 KB fast grade's views (release 1.3's layout) were put
   through the same tile at the same settings. With the router's first
   routes kept (``TILE_FIRST_ROUTES=1``: overflow accepted and no rounds
   to remove it), all four nets of the derivative's tile stay on their
   tracks with no violations, in R0 and beside MY (149.208 to 150.120 um
   for 148.856 um, within the check's allowance). Moved to tracks 3 or 4
   of the same stripes, whose cell columns hold five or six of the
   stripe's tracks, the two nets stay on their tracks at the check's own
   settings, in R0 and beside MY. The stripes are open in the abstract;
   no change to it was found that the block's metal justifies.
3. *Where the copies fall on the router's cell grid* (measured, not taken
   as a fix). ``make 16k-tile-scan`` runs the check at 13 tile margins
   above and below the copies and at 7 margins beside copy a, and
   ``make fast-tile-scan`` does the same for the 32 KB fast grade. The
   derivative fails at margins of 9.984 to 10.560 um in y (R0 and MY) and
   at 9.216 and 9.792 um in x; it passes at the other 9 y and 5 x
   margins. The 32 KB block passes at all 33. The x margins that fail are
   those that put track 7 in a cell column with only tracks 6 and 7 of
   the stripe. The 32 KB copy is 48 um wider, so the way round its edge
   is longer; that this is why it passes is inferred, not measured. The
   failing band of y margins also depends on the copy's size (the 32 KB
   copy has none), so a
   change of the frozen outline would, by this reading, move the band
   rather than close it, and a tile's own cell grid falls anywhere on
   the copies. No change was made for this cause. A copy's 122 stripes
   step 1.536 um across cells 0.57 um wide, so they fall at every phase of
   the cell grid, and a placement grid for copies would put only the four
   tested nets in good columns.
4. *A guard track beside each stripe* (attempt 3). The routed derivative's
   nearest M7 metal, wires and vias alike, lies 0.096 um from every stripe
   (read from its final DEF), so the track beside each outer track is free
   in the block. ``make 16k-tile-scan`` now also routes a copy of the
   abstract whose M7 obstruction edges are pulled back by one M7 pitch to
   that metal, ten free tracks a stripe, at every margin of the scan.
   ``a_over_last`` and ``b_over_last`` then stay on their tracks at every
   point, and the MY tile passes at all 13 y margins, but ``b_over_first``
   (track 0 of stripe 30 of the R0 copy b) goes round at 12 of the 39
   points, 156.904 to 159.592 um for 149.480 um. The detour moves to
   another net instead of closing, and the guard track is kept free only by
   how the block's router happened to route, not by a reservation, so the
   abstract stays as it is. Reserving the guard track in the floorplan
   would change the layout for a check that still fails, and was not done.

Scan table of run ``16k-tile-scan`` (``make 16k-tile-scan`` on the
working build, on the views of the final layout of section 4.5; nets that
went round, with their length in um). Run ``fast-tile-scan`` (``make
fast-tile-scan``, same settings) passed all 39 runs. Run
``16k-tile-scan-2`` (commit a14ab34, on the views of run ``16k-clean-2``,
whose final DEF is that of section 4.5) gave the same 39 rows and the 39
``guard_`` rows after them.

.. code-block:: text

   R0_y9.216 .. R0_y9.792    PASS  (4 margins)
   R0_y9.984               FAIL  a_over_last 220.136
   R0_y10.176              FAIL  a_over_last 220.520
   R0_y10.368              FAIL  a_over_last 220.904   (the check's margin)
   R0_y10.560              FAIL  a_over_last 221.288
   R0_y10.752 .. R0_y11.520  PASS  (5 margins)
   MY_y9.984 .. MY_y10.560   FAIL  a_over_last 220.136 .. 221.288,
                                   b_over_last 175.872 .. 177.024
   MY, the other 9 margins   PASS
   R0_x9.216, R0_x9.792    FAIL  a_over_last 220.904, 221.014
   R0, the other 5 x margins PASS
   R0_first_routes         PASS
   MY_first_routes         PASS
   R0_track3, MY_track3    PASS
   R0_track4, MY_track4    PASS

With the guard track beside each stripe (run ``16k-tile-scan-2``):

.. code-block:: text

   guard_R0_y9.216 .. guard_R0_y10.560   FAIL  b_over_first 156.904 .. 159.592
   guard_R0_y10.752 .. guard_R0_y11.520  PASS  (5 margins)
   guard_MY, all 13 y margins            PASS
   guard_R0_x9.216, guard_R0_x9.792      FAIL  b_over_first 159.208, 159.080
   guard_R0, the other 5 x margins       PASS
   guard_R0_track3, guard_R0_track4      FAIL  b_over_first 159.208
   guard_MY_track3, guard_MY_track4      PASS

4.4 Run ``16k-5`` and the correlation
-------------------------------------

Run ``16k-5`` is the frozen RTL on the frozen outline. The sign-off command
gave SIGNOFF PASS with 28 checks, setup +75.5 ps, hold +11.5 ps, power
74.80 mW, IR drop 1.02% (VDD) and 1.37% (VSS), and every project check
passed but the tile check of section 4.3. The first flow result did not
hold on it:

.. code-block:: text

   within 30 ps      871 of 1000 (87.1%, at least 90%)
   difference      mean +23.6 ps, min -11.2, max +36.2
   WNS             global route 82.7 ps, sign-off 75.5 ps, difference +7.3 (at most 20)

The global-route repair had spent slack for area down to +82.7 ps (from
+146 ps), so the worst endpoints were now long data paths. The 129
endpoints outside 30 ps were write-buffer data registers of the north row's
banks fed from the south-edge ports (107, such as port 3's request address
to bank 8's buffer data, about 190 um apart) and clock-gate enables (22),
all read 30 to 36 ps optimistic at global route. The fit of the RC table to
this run's extraction left the layers' R and C within 3% of the table's,
but gave the vias, counted on the global route, 1.48 times the kit's
resistance per cut, and brought the error of the summed net resistance
from 17.3% to 6.3%. The table now takes the fitted layers and vias, and run
``16k-6`` rebuilt the block from synthesis with it.

4.5 Final run
-------------

Run ``16k-6`` rebuilt the block from synthesis with the refitted table, and
the sign-off run ``16k-final`` on its layout gave SIGNOFF PASS with 28
checks (the antenna, frozen, rebuilt, levels and faults checks have nothing
to judge) and wrote the derivative's rows of runs/signoff.csv. Every project
check of the 32 KB block passed on the layout but the tile check of section
4.3: the floorplan and routed checks with the SLVT share, the scan shift
through all eight chains and its broken copy, the four-state check, the
buffer census with its bad copy, the routed netlist proved equal to
revision 3 at 256 lines, the portable SDC and timing model checks, the
bench's bad variants and the bench at 512 lines. Both flow results held:

.. code-block:: text

   within 30 ps      1000 of 1000 (100.0%, at least 90%)
   difference      mean -1.2 ps, min -25.2, max +12.2
   WNS             global route 148.9 ps, sign-off 151.0 ps, difference -2.1 (at most 20)
   setup  place     135.0    176.6    151.0   +74.5  +121.0  +132.4       0      yes
   setup  cts       115.0    149.8    151.0    -2.6   +25.8   +27.7       0      yes
   setup  groute     40.0    148.9    151.0    -1.8    +6.6   +12.2       0      yes
   setup  route      30.0    127.3    151.0   -19.7    -8.6    -8.2       0      yes

The global-route repair of this run traded little slack (+148.9 ps after
it), so the run does not show how much of the correlation the via refit
gave and how much the lighter repair. The refitted table read the summed
net resistance of this run 6.0% off, the fit itself 6.1%.

4.6 Clean-checkout run ``16k-clean``
------------------------------------

Run ``16k-clean`` ran ``make 16k-signoff-grade`` on a clean clone of commit
74c2e86 with an empty build folder, then ``make 16k-bench-bad``,
``16k-bench-512``, ``16k-rev3-eq``, ``16k-rev3-eq-bad`` and
``16k-tile-scan``, in 76 minutes. It rebuilt the final DEF of ``16k-6``
byte for byte (SHA-256 e622282f2eac4434...), and the sign-off command gave
SIGNOFF PASS with 28 checks; every figure of its report equals
``16k-final``'s, run times aside. Every project check passed but the tile
check, and the tile scan gave the table of section 4.3.

4.7 Clean-checkout runs of ``make signoff``
-------------------------------------------

``make signoff`` builds releases 1.0 to 1.3 and then the derivative, one
after the other. It was started twice on a clean clone with an empty build
folder, and neither run reached its end.

Run ``make-signoff-1`` (commit 74c2e86, on an earlier machine) gave SIGNOFF
PASS on ``naknek_spm`` (29 checks, the lock compared), ``naknek_spm-eco1``
(30) and ``naknek_spm-eco2`` (30). Its ``eco1-eq`` failed: the bad case,
the release's netlist against ECO 1's routed netlist, ended undecided
(exit 2), and five reruns of the same job ended with exit 1. The machine
stopped while the fast grade was being built, so the fast grade, ``make
check-released`` and the derivative's part did not run, and its logs were
lost with the machine.

Run ``make-signoff-2`` (commit b381daf) rebuilt release 1.0's final DEF
(fdeffb61...) and gave SIGNOFF PASS on ``naknek_spm`` (29 checks, the lock
compared), with every project check of the base grade passing. It rebuilt
ECO 1's final DEF (73dfde31...) and gave SIGNOFF PASS on
``naknek_spm-eco1`` (30 checks). Its ``eco1-eq`` failed as in the first run:
the bad case ended undecided (exit 2) after about 100 s, and so did a rerun
of the same job. It rebuilt ECO 2's final DEF (850c1bc4...) and gave
SIGNOFF PASS on ``naknek_spm-eco2`` (30 checks), and every check of ECO 2
passed. It was then stopped as the fast grade's synthesis began.

The parts that the run would reach last ran at the same time on clean
clones of b381daf of their own:

- ``fast-clean`` ran ``make fast-signoff-grade``: the fast grade's final DEF
  came out as release 1.3's (5314ffac...), the sign-off command gave SIGNOFF
  PASS on ``naknek_spm_fast`` (29 checks, the lock compared), and every
  check of the grade passed. ``make fast-bench-bad`` then caught both bad
  variants. ``make fast-check-abstract-pins`` failed there, since it reads
  the base grade's views and that clone had built none; given the views of
  ``make-signoff-2`` (``BASE_ABSTRACT``), it found the 1,015 pins equal and
  failed the copy with moved pins, as it must.
- ``16k-clean-2`` ran ``make 16k-signoff-grade`` and the derivative's checks
  of ``make signoff``. It rebuilt the final DEF of ``16k-6`` (e622282f...),
  and the sign-off command gave SIGNOFF PASS on ``naknek_spm_16k`` with 29
  checks, the lock compared, with the figures of ``16k-final``. Every
  project check passed but the tile check (section 4.3). ``make
  16k-bench-bad``, ``16k-bench-512``, ``16k-rev3-eq`` and ``16k-rev3-eq-bad``
  then passed, and ``make 16k-tile-scan`` gave the table of section 4.3.

``make check-released`` did not run in a build folder that one run had
built in full. The final DEFs' SHA-256 sums that the runs above wrote to
their logs equal those of signoff/released.sha256 for all four layouts:
releases 1.0, 1.1 and 1.2 (ECO 2's final DEF 850c1bc4...) from
``make-signoff-2`` and release 1.3's fast grade from ``fast-clean``. ``make
check-released`` on a copy of ``make-signoff-2``'s build folder, with the
fast grade's final DEF of ``fast-clean`` added, passed on the four files and
failed its changed copy of release 1.0's layout, as it must.

After these runs ``make eco1-eq`` searches the bad case from both resets
(commit dcde2b0; the tools' README gives the runs). On a copy of the build
folder of ``make-signoff-2`` it passed: both proofs of ECO 1 held, and the
release's netlist was found different at ``hrdata[8]`` after 539 s.

4.8 DRC draws
-------------

The sign-off DRC deck judges 52 of the derivative die's 260 windows a run.
On the final layout (DEF e622282f..., the layout of ``16k-6`` as run
``16k-clean-2`` rebuilt it) the drc check was run alone with seeds 1 to 8
(``make 16k-drc-draws``, three threads a draw, four pairs of seeds side by
side; run ``16k-drc-draws``). Every draw passed, with no marker in a judged
rule. Each ran 258 rules on its 52 windows, and the markers of the rules
that stock blocks break too are not judged by the command.
``flow/drc_draws.py --windows 260`` was then run on all eight folders and
counted the distinct windows that the draws judged together, as listed
below (each pair's own count had used the 32 KB die's 425 windows, which
``make 16k-drc-draws`` no longer does).

=====  =======  ==========  =============  ===========  ============  =======
Seed   Result   Violations  Stock markers  New windows  Windows so    Time
                                                        far           (s)
=====  =======  ==========  =============  ===========  ============  =======
1      PASS     0           40,523         52           52            1,406
2      PASS     0           39,507         32           84            1,164
3      PASS     0           41,048         25           109           1,404
4      PASS     0           41,723         16           125           1,246
5      PASS     0           41,043         13           138           1,390
6      PASS     0           39,243         7            145           1,191
7      PASS     0           37,294         7            152           1,292
8      PASS     0           40,998         4            156           1,232
=====  =======  ==========  =============  ===========  ============  =======

The eight draws judged 156 of the 260 windows (60.0%). As on the 32 KB
block, each new draw added fewer windows, so the draws do not cover the die
evenly, and whether the other 104 windows can be drawn at all is not known.

5. Figures against the 32 KB Block
==================================

The figures below compare the derivative's final run with release 1.2, the
32 KB block at the same clock (run record ECO 2 and the Naknek-SPM Release
Notes, section 5).

=================================  ====================  ====================
Figure                             Release 1.2           ``16k-final``
=================================  ====================  ====================
cells synthesized, placed          51,247, 61,412        41,116, 51,852
registers                          9,264                 7,574
die                                240.570 x 160.380 um  192.186 x 128.520 um
starting, final utilization        51.98%, 54.4%         52.26%, 56.29%
SRAM arrangement                   2 rows of 4 pairs,    2 rows of 4 pairs,
                                   25.6 um channels      13.5 um channels
setup at SS, hold at FF            +28.1 ps, +8.7 ps     +151.0 ps, +11.9 ps
``clk`` arrival at SS, skew        273 ps, 30 ps         248 ps, 35 ps
clock gates                        768                   714
LVT, RVT, SLVT cells               3,461, 57,951, 0      9,333, 42,519, 0
hold cells (SRAM, port, scan,      2,481 (876, 1,220,    4,365 (2,876, 1,021,
clk flops)                         186, 199)             344, 124)
wire length, overflow, DRC         741,304 um, 0, none   563,267 um, 0, none
power at TT (SRAMs, clock, seq,    74.51 (67.65, 2.67,   74.68 (67.61, 2.61,
comb), mW                          1.99, 2.20)           2.12, 2.34)
IR drop, VDD and VSS               0.79%, 1.02%          1.02%, 1.37%
flow results                       99.8%, +16.6 ps       100.0%, -2.1 ps
=================================  ====================  ====================

The routed worst path of each class on ``16k-6`` (flow extraction, slack
in ps at SS): SRAM address +201.8, SRAM control +155.5, SRAM data +189.1,
return +374.0, gate enables +137.5, line state +146.1, input ports +160.8
and output ports +168.6. The derivative keeps the clock and budgets of the 32 KB block on a
smaller netlist, so its setup slack is larger, and its hold cells grew with
the SRAM-input branches (2,876).

6. Failed or Unchecked
======================

- The tile check fails at its fixed tile margin (section 4.3), and is the
  one row of signoff/pending. Three attempts were made: the outline phase,
  the abstract, and a guard track beside each stripe, which moved the
  detour to another net (section 4.3). How the
  global router prices the detour against a jog was inferred from its
  guides and the scan, not read from the router.
- The layout of ``16k-3`` passed sign-off but was built with the base
  grade's shift SDC and the withdrawn row reset; ``16k-5`` passed sign-off
  but missed the first flow result. Neither is the final layout.
- ``make signoff`` did not run to its end from a clean checkout (section
  4.7): the second run was stopped for lack of time as the fast grade
  began, and its last parts ran on clean clones of their own; ``make
  check-released`` ran on a build folder assembled from those runs. The
  changed ``eco1-eq`` passed on a copy of a build folder, not within a whole
  ``make signoff`` run.
- The four surviving mutants are argued, not proved (Naknek-SPM
  Verification, section 9.3).
- DRC judged 52 of the die's 260 windows in ``16k-final``'s draw; no
  further seeds were run.
- The IR and power figures rest on the SRAM's typical-only view and are
  estimates.
