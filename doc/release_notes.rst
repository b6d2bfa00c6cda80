.. ==========================================================================
.. release_notes.rst
.. Releases, their figures and known weaknesses
.. ==========================================================================

========================
Naknek-SPM Release Notes
========================

1. Design
=========

Naknek-SPM is the 32 KB near-memory scratchpad of one processing tile,
implemented flat on the ASAP7 kit (Naknek-SPM Specification, section 1). It
is built in the configurations below. Each has a sign-off configuration of
its own, and the ECO configurations start from the routed database of the
one before.

========================  =====================  ========  ====================  =======
Configuration             RTL                    ``clk``   Outline               Release
========================  =====================  ========  ====================  =======
``naknek_spm``            revision 1             1.176 ns  240.570 x 160.380 um  1.0
``naknek_spm-eco1``       revision 2 (ECO 1)     1.176 ns  release 1.0's         1.1
``naknek_spm-eco2``       revision 2 (ECO 2)     1.176 ns  release 1.0's         1.2
``naknek_spm_fast``       revision 2             1.0 ns    release 1.0's         1.3
``naknek_spm_16k``        revision 3, 256 lines  1.176 ns  192.186 x 128.520 um  1.4
``naknek_spm-rev4``       revision 4             1.176 ns  release 1.0's         1.5
``naknek_spm_fast-rev4``  revision 4             1.0 ns    release 1.0's         1.5
``naknek_spm_16k-rev4``   revision 4, 256 lines  1.176 ns  192.186 x 128.520 um  1.5
========================  =====================  ========  ====================  =======

2. Releases
===========

Each release was signed off by ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of its commit with an empty build folder. The commit, release
run and final DEF of each release are listed below.

=======  =======  ===============  ========================  =================
Release  Commit   Run              Configuration             Final DEF SHA-256
=======  =======  ===============  ========================  =================
1.0      1c1493f  ``release-1.0``  ``naknek_spm``            fdeffb61...
1.1      0bb8db0  ``release-1.1``  ``naknek_spm-eco1``       73dfde31...
1.2      b91f7d3  ``release-1.2``  ``naknek_spm-eco2``       850c1bc4...
1.3      f54b9b4  ``release-1.3``  ``naknek_spm_fast``       5314ffac...
1.4      20725df  ``release-1.4``  ``naknek_spm_16k``        e622282f...
1.5      23117d0  ``release-1.5``  ``naknek_spm-rev4``       fc366d89...
1.5      23117d0  ``release-1.5``  ``naknek_spm_fast-rev4``  59bc3f30...
1.5      23117d0  ``release-1.5``  ``naknek_spm_16k-rev4``   5e602883...
1.6      61d5626  ``release-1.6``  ``naknek_spm-rev4``       4c539dfc...
1.6      61d5626  ``release-1.6``  ``naknek_spm_fast-rev4``  6e6390ba...
1.6      61d5626  ``release-1.6``  ``naknek_spm_16k-rev4``   5e602883...
=======  =======  ===============  ========================  =================

A release run rebuilds the releases before it and signs them off again. The
release 1.1, 1.2 and 1.3 runs rebuilt release 1.0's final DEF with the same
SHA-256 and signed it off with the same figures. The release 1.2 and 1.3
runs did the same for ECO 1's final DEF. The release 1.3 run rebuilt ECO 2's
final DEF and signed it off with the same figures but for the control
mutants, of which its draw caught 20 of 20.

The release 1.3 run rebuilt release 1.0, applied ECO 1 and ECO 2 in turn,
compared the three final DEFs with their recorded SHA-256 sums, and then
built the fast grade. It gave SIGNOFF PASS with the release bars on all four
configurations (``naknek_spm``, ``naknek_spm-eco1``, ``naknek_spm-eco2``,
``naknek_spm_fast``), every project check passed on each layout, and
``signoff/pending`` was empty (run record Fast Grade: 1.0 GHz Closure,
section 7).

The release 1.4 run rebuilt releases 1.0 to 1.3 and the 16 KB derivative
with their parts side by side, one sign-off run at a time, and reached its
end in 3 hours 7 minutes. All five final DEFs came out with their recorded
sums, and the sign-off command gave SIGNOFF PASS with the release bars on all five
configurations. Every project check passed on each layout but the
derivative's tile check, which stays open (section 8.1), so the derivative
is not signed off in full (run record Release 1.4).

From release 1.5 on, ``make signoff`` builds the three configurations of
revision 4 alone, and the releases before it are rebuilt at commit
20725df. The release 1.6 run rebuilt the derivative's release 1.5 DEF with
the same sum, and its 32 KB block supersedes release 1.5's, whose pins are
not release 1.0's (section 11).

3. Release 1.0
==============

3.1 Change
----------

Release 1.0 is the first implementation of the RTL frozen at commit 828f7f3
(run record RTL Freeze). The outline is fixed at 240.57 x 160.38 um
(38,582.6 um2). The floorplan builds it from given figures, the locked
limits hold the die area between 38,580 and 38,585 um2, and the floorplan
check fails on any other die or on a starting utilization more than 0.5
points from 52%. The release run rebuilt the final DEF of run ``full6``, so
the layout of release 1.0 is that of ``full6``.

3.2 Figures
-----------

The block is one level, so its sign-off timing is the flat timing. The
figures below come from the release run ``release-1.0`` and the project's
checks on the same layout, built by ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 1c1493f. They equal those of ``full6``. A
figure from another run names it.

================================  ========================  ========================================
Target                            Limit                     Measured
================================  ========================  ========================================
Setup, ``clk`` at SS, ``func``    >= 0 at 1.176 ns          +63.4 ps (extracted, 5% OCV)
Hold, both modes, all corners     >= 0                      +13.4 ps (FF)
Shift mode setup, 100 MHz         >= 0                      +4.83 ns
Clock-pin slew, typical corner    <= 60 ps                  32.3 ps
Port register skew to mean        <= 58.8 ps                17.5 ps
Core accepts per cycle            >= 4.0                    4.0
Fill beats per cycle              >= 1.0                    1.0
Load latency                      <= 5 cycles               4 cycles
Die area                          38,580 to 38,585 um2,     38,582.6 um2 (240.57 x 160.38 um),
                                  outline frozen at RTL     starting utilization 51.98%
                                  freeze
Final utilization                 none                      54.8% (fill apart)
Standard cells                    about 50,000              51,236 synthesized, 62,623 placed
SLVT share                        <= 35% of cells           0%
Routing layers                    signals M1 to M7, a       no signal on M8 or M9, reserved M7
                                  third of M7 reserved      stripes free in the layout and the
                                                            abstract
Static IR drop                    <= 2% per rail            0.79% VDD, 1.02% VSS, at 4.23 mW a SRAM
                                                            (section 3.3)
Power, workload at TT             none                      74.6 mW, an estimate, of which 67.7 mW
                                                            in the SRAMs (section 3.3)
Router violations, antennas, LVS  none                      none (the kit has no antenna rules)
DRC                               none beyond a stock       none in the release draw of 85 windows,
                                  block                     and none in each of nine draws on the
                                                            same layout (``full6``, seeds 1 to 8),
                                                            which judged 230 of the 425 windows in
                                                            all
Coverage, lines and branches      >= 90%                    99.5%, 99.0%
Mutants caught                    26 of 30, 14 of 20        30 of 30, 19 of 20 control; the survivor
                                  control                   is proved equivalent
Scan                              8 chains, nearly equal    1,155 or 1,156 flops, shift passes on
                                                            the routed netlist
================================  ========================  ========================================

3.3 Power and IR drop
---------------------

The SRAM is the kit's black box with a typical view only, so the power and
the IR drop rest on estimates. Its Liberty gives 2.43 mW a SRAM on the
workload (38.9 mW for the sixteen), and the sign-off command adds the
specification's 1.8 mW a SRAM at full activity to each, so the SRAMs count
67.7 mW of the 74.6 mW. The IR check used the same instance powers, 4.23 mW
a SRAM, rather than 1.8 mW alone, so its drop is on the high side of the
specification's case.

3.4 Hold and clock-tree buffers
-------------------------------

The census of the routed block by path class and tree level (``make
buffer-census``), the causes fixed on the way to ``full6`` and the causes
left alone are in the run record Hold and Clock-Tree Buffers. The routed
block holds 3,890 hold buffers (267 um2) and 2,079 clock-tree cells, down
from 6,347 hold buffers (430 um2) on ``full5``.

Two flow and constraint causes were fixed. The scan chains were stitched
before the tree existed and crossed leaf clusters at 5,846 hops, which
carried 2,694 scan hold buffers. The tree stage now orders each chain by
leaf, which leaves 1,870 such hops and 366 buffers. The shift mode also
timed hold on functional D paths between ``clk`` and ``hclk`` that carry
nothing while shifting (371 buffers), and it now checks their setup only.
The rest come from the specification's minimum input delay of 0 (1,339 at
the ports), the SRAM view's 50 ps hold time (1,841 at SRAM inputs), scan
hops (379) and flop paths (331), and were left alone.

The ``clk`` tree ends in 1,514 leaf buffers, because the tree builder starts
a subtree below each of the 768 clock gates from synthesis (420 of them
below another gate). Its insertion delay to the flops is 288 to 320 ps late
at SS, and no flow or constraint error was found in it.

3.5 Flow results and margins
----------------------------

Both flow results of the specification are measured by ``make correlate``
and ``make rc-fit`` against a sign-off run. On the 32 KB block they were
first measured on runs ``full2`` to ``full6``, each with a run record of its
own. The figures and margin tables of the final runs are in the run records
given below, and both results held on every released configuration and on
the derivative.

================  ===============  ============  ========  ====================================
Configuration     Run              Within 30 ps  WNS gap   Record and section
================  ===============  ============  ========  ====================================
32 KB block       ``release-1.0``  99.8%         +16.6 ps  Sign-off Run ``full6``, section 3,
                                                           and Release 1.0, section 2
Fast grade        ``release-1.3``  98.4%         +6.6 ps   Fast Grade, section 7
16 KB derivative  ``16k-final``    100.0%        -2.1 ps   16 KB Derivative, section 4.5
================  ===============  ============  ========  ====================================

The first result counts the 1,000 worst sign-off endpoints whose
global-route slack lies within 30 ps of their sign-off slack (at least 90%
required), and the second compares the two WNS figures (within 20 ps). The
mean difference over those endpoints was +9.8 ps on the 32 KB block, +12.8
ps on the fast grade and -1.2 ps on the derivative. On all three, no
endpoint that met a stage's margin failed at sign-off. On the 32 KB block
the margins covered the losses after global route (28.6 of 30 ps) and
routing, but the placement and tree margins did not cover the 180 and 156 ps
that the area trade after global routing spent on purpose. On the fast grade
the losses after global route (32.3 of 45 ps), at routing (no endpoint lost
slack) and at the tree (92.4 of 115 ps) were covered, and the placement
margin did not cover 137.9 ps. The derivative's margins covered every stage
(placement 132.4 of 135, tree 27.7 of 115, global route 12.2 of 40 ps, and
no routed endpoint lost slack).

The per-layer R and C used before routing are in ``flow/layer_rc.tcl``,
fitted by ``flow/fit_layer_rc.py`` to the sign-off extraction against
global-route lengths. The margins are in ``flow/pnr_setup.tcl`` and derived
in the Naknek-SPM Specification, section 4.5. The fast grade's are in
``fast/layer_rc.tcl`` (the base grade's values) and ``fast/settings.tcl``,
derived in the Specification, section 9.7. The derivative's are in
``16k/layer_rc.tcl`` and ``16k/settings.tcl``, derived in the Specification,
section 10.8, and refitted with the vias on run ``16k-5``, on which the
first result missed with 87.1% within 30 ps (run record 16 KB Derivative:
Trial, Freeze and Closure, section 4.4).

3.6 Hand-off views
------------------

``make views`` builds the views that the tile team loads, in build/views,
from the final database and, within ``make signoff``, from the sign-off
extraction. The views are a compact LEF abstract, the GDS, the netlist, the
SPEF, a portable SDC of each mode at SS, TT and FF with every port delay
stated, and Liberty models of both modes at SS, TT and FF with port budgets
for one instance, listed in a SHA-256 manifest. How each was made and
checked, and how the tile places, feeds, clocks and times the block, are in
the Naknek-SPM Integration Notes. The checks and their results on
``release-1.0`` are in the run record Release 1.0: Sign-off and Hand-off
Views, section 3.

The flow writes the abstract itself (216,606 bytes), because the generic
writer's output was 58 MB. The GDS, netlist and SPEF are checked by the
sign-off run on the same layout, which gave SIGNOFF PASS. A mirrored (MY)
copy needs a second M5 track pattern in the tile, because its stripes and
its M5 pins cannot both sit on the kit's tracks (Integration Notes, section
2.3).

3.7 DRC sample
--------------

The DRC deck judges a sample of 85 of the die's 425 windows a run. Eight
more draws on the release 1.0 layout, and the windows that the nine draws
judged together, are listed in the run record Sign-off Run ``full6``: Frozen
Outline and Fewer Hold Buffers, section 4.

4. Release 1.1 (ECO 1)
======================

4.1 Change
----------

Release 1.1 is revision 2, made as ECO 1 on release 1.0's routed block. It
adds the ``PARK_COUNT`` register and raises the ID version to 2 (Naknek-SPM
Specification, section 8). The method and the runs are in the run record ECO
1: PARK_COUNT on the Routed Block.

ECO 1 is signed off by its own configuration, which includes the same locked
limits, holds release 1.0's ports, pins, pin order, outline, placement and
clock tree to its final DEF (the 20 new flops excepted), and sets the ECO's
own goals.

The picture doc/img/eco1.png (``make eco1-picture``) shows the block from 20
to 160 um in x and 45 to 140 um in y with everything hidden but the SRAM
outlines and the ECO's cells, in green. The delta's cells lie beside the
register block at the upper left, and the eight tap buffers beside the core
ports' flags.

4.2 Figures
-----------

The ECO's figures against release 1.0, from run ``release-1.1``, are in the
run record ECO 1, section 5, and equal those of the pre-release run
``release-1.1-pre``. Setup and hold are held at 0 or more, the port register
skew at 58.8 ps or less and the IR drop at 2% a rail, and power and
standard-cell area have no limit. The limits and checks that the record's
table leaves out are listed below, from the same run.

==============================  ======================  ==============  ==============================
Target                          Limit                   Release 1.0     Release 1.1 (ECO 1)
==============================  ======================  ==============  ==============================
Start cells moved               0                                       0 (none removed or resized)
Cells added                     <= 500, twice the                       198 (190 delta cells, 8 tap
                                estimate of 250                         buffers)
Nets routed again               none                                    295
Static IR drop, worst rail      <= 2%                   1.02%           1.02%
Die area                        38,580 to 38,585 um2    38,582.6 um2    38,582.6 um2
Scan                            8 chains within 11      1,155 to 1,157  1,155 to 1,163, shift passes
                                elements
LEF abstract                    equal to release 1.0's                  the same file
Equivalence to the patched RTL  proved                                  sign-off equiv and rtl checks;
                                                                        the equivalence tool in two
                                                                        steps
Testbench, 12 runs              pass                    12 of 12        12 of 12 on the patched RTL;
                                                                        nine bad variants caught
==============================  ======================  ==============  ==============================

5. Release 1.2 (ECO 2)
======================

5.1 Change
----------

Release 1.2 is release 1.1 after ECO 2, a power and area recovery on the
routed block with no change of function. Hold buffers that the extracted
layout does not need are removed, cells off the critical paths go one size
down, and LVT cells whose paths have slack go to RVT. The passes, their
order and the estimate that ``make eco2-estimate`` derives before the stage
are described in the run record ECO 2: Power and Area Recovery, sections 1
and 2.

ECO 2 is signed off by its own configuration
(``signoff/naknek_spm_eco2.toml``), which includes the same locked limits,
holds ECO 1's ports, pins, pin order, outline, placement and clock tree to
its final DEF with the removed hold buffers excepted, and sets goals from
that estimate.

The Naknek-SPM Interface Datasheet states an erratum of revisions 1 and 2
(an OPEN that races the close of its own tag can return code 4, section
8.3), and a bench patch in eco/eco2 checks it (run record ECO 2, section 5).

The picture doc/img/eco2.png (``make eco2-picture``) shows the whole block
with everything hidden but the SRAMs and the cells that ECO 2 changed, one
size down in green and LVT to RVT in place in yellow. The removed hold
buffers' sites are filled again.

5.2 Figures
-----------

ECO 2's figures against release 1.1 are in the run record ECO 2, section 4,
from runs ``eco2-so1`` and ``release-1.1``. The release run ``release-1.2``
and run ``eco2-record`` gave the same figures (section 7 of the record).
Cells moved and added are held at 0 (twice the estimate of 0). The power
goal is at most 74.611 mW and the standard-cell area goal at most 8,770.0
um2, release 1.1's figures less half the estimated savings of 0.069 mW and
186.8 um2. The checks that the record's table leaves out are listed below,
from ``release-1.2`` and the project's checks on the same layout.

==================  ========================  ==========================  ==============================
Target              Limit                     Release 1.1                 Release 1.2 (ECO 2)
==================  ========================  ==========================  ==============================
Scan                8 chains within 11        1,155 to 1,163, shift       the same chains, shift passes
                    elements                  passes
LEF abstract        equal to release 1.0's    the same file               the same file
Equivalence         ECO 1's routed netlist                                proved by the equivalence
                                                                          tool; sign-off equiv and rtl
                                                                          checks against revision 2
Testbench, 12 runs  pass                      12 of 12                    12 of 12 with the erratum
                                                                          check; two bad variants caught
==================  ========================  ==========================  ==============================

6. Release 1.3 (Fast Grade)
===========================

6.1 Change
----------

Release 1.3 leaves releases 1.0 to 1.2 unchanged and adds a second speed
grade. The fast grade, configuration ``naknek_spm_fast``, implements the
revision 2 RTL again for a 1.0 GHz ``clk`` in the same site. It keeps
release 1.0's outline, pins, layers, M7 reservation, supply pins and
floorplan, with its own settings (``fast/settings.tcl``,
``fast/layer_rc.tcl``, ``constraints/naknek_spm_fast.func.sdc``) and build
folder (build/fast). ``make fast-TARGET`` runs any target for it.

Its logic is mapped to LVT, synthesis infers no nested clock gates and
builds for speed, and hold delay for SRAM inputs goes on the branches ahead
of each select (run record Fast Grade: 1.0 GHz Closure, and the Naknek-SPM
Specification, section 9). Its routed layout is shown in
doc/img/fast_routed.png.

6.2 Figures
-----------

The fast grade's figures come from the release run ``release-1.3`` (commit
f54b9b4), which gave SIGNOFF PASS with the release bars on
``naknek_spm_fast`` (29 checks passed), and from the project's checks on the
same layout. The run record Fast Grade, section 8, compares them with
release 1.2, run ``release-1.2``, for the base grade. The limits and the
figures that the record's table leaves out are listed below, from the same
two runs.

==============================  ====================  ======================  ================================
Target                          Limit                 Release 1.2 (850 MHz)   Fast grade
==============================  ====================  ======================  ================================
Setup, ``clk`` at SS, ``func``  >= 0                  +28.1 ps at 1.176 ns    +53.3 ps at 1.0 ns
Shift mode setup, 100 MHz       >= 0                  +4.83 ns                +4.86 ns
Port register skew to mean      <= 5% of the period   18.4 ps (58.8 allowed)  10.5 ps (50 allowed)
Clock-pin slew                  none                  32.2 ps                 26.8 ps
Core accepts, fill beats        >= 4.0, >= 1.0 per    4.0, 1.0                4.0, 1.0 (bench at 1.0 ns)
                                cycle
Load latency                    <= 5 cycles           4 cycles                4 cycles, also next to a bank's
                                                                              idle write-back
Die area                        38,580 to 38,585 um2  38,582.6 um2            38,582.6 um2, the same outline
Starting utilization            52% (base), measured  51.98%                  52.42%, measured
                                (fast)
Standard cells                  at most 100,000       51,247 synthesized,     53,586 synthesized, 64,687
                                (fast)                61,412 placed           placed
SLVT share                      <= 35%                0                       0%
Static IR drop, VDD, VSS        <= 2% per rail        0.79%, 1.02% (the       0.92%, 1.20% (the
                                                      specification's 1.8 mW  specification's 2.12 mW a SRAM
                                                      a SRAM added)           added)
Coverage, lines, branches       >= 90%                99.5%, 99.0%            99.5%, 99.0%
Mutants caught                  26 of 30, 14 of 20    30 of 30, 19 of 20      30 of 30, 19 of 20 (the survivor
                                control                                       is the one proved equivalent)
Scan                            8 chains, nearly      1,155 to 1,163          1,158 each, shift passes
                                equal
LEF abstract pins               release 1.0's         the same file           all 1,015 equal to release 1.0's
                                                                              (``fast-check-abstract-pins``)
==============================  ====================  ======================  ================================

The power on the workload at TT splits, in mW, into 79.20 in the SRAMs (the
specification's 2.12 mW at full activity for each of the 16, with 45.28 mW
from the SRAM view's own power on the workload), 3.27 in the clock network,
2.41 in sequential and 2.73 in combinational cells. Leakage is 2.11 mW of
the total. Release 1.2 gave 67.65, 2.67, 1.99 and 2.20 mW on its workload at
1.176 ns, with 2.08 mW of leakage. As for the base grade, the SRAM figures
rest on the SRAM's typical view and are estimates.

7. 16 KB Derivative
===================

7.1 Change
----------

The derivative ``naknek_spm_16k`` is the same block with half the near
memory: 16 KB as 256 lines in sixteen ``fakeram7_128x64`` macros, with the
four core ports, the fill and write-back ports, the AHB-Lite slave,
``NUM_TAGS`` = 28, and every clock, mode, timing, test, layer and power rule
of the 32 KB block. It is a block of its own, with its own outline, pins and
views named ``naknek_spm_16k``, and is not a drop-in for the 32 KB site.

Its RTL is revision 3, a patch on revision 2 (``16k/rtl.patch``). The line
count is a parameter (512 by default), the SRAM wrapper takes the macro that
fits the depth, a read-only ``LINE_COUNT`` register sits at 0x03C, and
written line fields keep every bit, so that line 256 is refused with code 3
(Naknek-SPM Specification, section 10, and Interface Datasheet, section 12).
Its settings are in 16k/ (``settings.tcl``, ``layer_rc.tcl``,
``design.json``, ``tb.patch``), its constraints in
``constraints/naknek_spm_16k.*.sdc``, and ``make 16k-TARGET`` builds it in
build/16k. The released configurations read none of these files. The
derivative's routed layout is shown in doc/img/16k_routed.png.

7.2 Status
----------

Run ``16k-final`` (commit e76abee, the layout of run ``16k-6``) gave SIGNOFF
PASS on ``naknek_spm_16k`` and wrote the derivative's rows of
runs/signoff.csv. The project's checks on the same layout passed but for the
tile check (section 8.1). Two clean checkouts rebuilt that layout byte for
byte (final DEF e622282f...): run ``16k-clean`` (commit 74c2e86) and run
``16k-clean-2`` (commit b381daf), which gave SIGNOFF PASS with 29 checks,
the lock compared (antenna, frozen, rebuilt, levels and faults not
applicable), and the same figures.

Release 1.4 (commit 20725df, run ``release-1.4``) rebuilt the same final
DEF from a clean checkout inside one run of ``make signoff`` and gave SIGNOFF
PASS with the release bars, 29 checks passed and the lock compared, with the
figures of ``16k-final``. Every project check of the derivative passed but
the tile check: the bench's bad variants, the 512-line bench, the proofs of
revision 3 and their bad copy, and the proofs of its four surviving mutants
(run record Release 1.4, section 4). Eight DRC draws on the final layout
passed and judged 156 of the die's 260 windows (run ``16k-drc-draws``, 16 KB
Derivative, section 4.8).

The derivative's locked limits hold its die area between 24,697 and 24,702
um2 and its standard cells at 82,300 at most, twice the 41,136 cells of the
trial synthesis. CI measures the die on the placed design.

7.3 Figures
-----------

The derivative's figures come from run ``16k-final`` and the project's
checks on the same layout. The run record 16 KB Derivative, section 5,
compares them with release 1.2, the 32 KB block at the same clock (run
``release-1.2``), and the Naknek-SPM Verification, section 9.5, gives the
bench's figures. The limits and the figures that neither table gives are
listed below.

==============================  ======================  ====================  ==========================
Target                          Limit                   Release 1.2           Derivative
==============================  ======================  ====================  ==========================
Setup, ``clk`` at SS, ``func``  >= 0 at 1.176 ns        +28.1 ps              +151.0 ps
Shift mode setup, 100 MHz       >= 0                    +4.83 ns              +4.83 ns
Port skew, clock-pin slew       <= 58.8 ps, <= 60 ps    18.4 ps, 32.2 ps      16.5 ps, 31.1 ps
Core accepts, fill beats        >= 4.0, >= 1.0 per      4.0, 1.0              4.0, 1.0
                                cycle
Load latency                    <= 5 cycles             4 cycles              4 cycles
Die, outline                    3:2 at 52%, fixed at    240.570 x 160.380     192.186 x 128.520 um,
                                RTL freeze              um, 38,582.6 um2      24,699.7 um2 (ratio
                                                                              1.4954), in phase with the
                                                                              32 KB die for mirrored
                                                                              copies
Starting, final utilization     52% within 0.5 points   51.98%, 54.4%         52.26%, 56.29%
LVT, RVT, SLVT cells            SLVT <= 35%             3,461, 57,951, 0      9,333, 42,519, 0
Standard-cell area              none                    8,682.6 um2           7,268.2 um2
Hold buffers at SRAM pins       none                                          none at an SRAM pin
Static IR drop, VDD, VSS        <= 2% per rail at 1.8   0.79%, 1.02%          1.02%, 1.37%
                                mW a SRAM
DRC                             none beyond a stock     none in the draw of   none in the draw of 52
                                block                   85 windows            windows
Coverage, lines, branches       >= 90%                  99.5%, 99.0%          99.5%, 98.8%
Mutants caught                  26 of 30, 14 of 20      30 of 30, 19 of 20    27 of 30, 19 of 20
                                control                                       (survivors argued in the
                                                                              Verification, section 9.3)
Scan                            8 chains, nearly equal  1,155 to 1,163        946 to 947 flops, shift
                                                                              passes on the routed
                                                                              netlist
==============================  ======================  ====================  ==========================

The power on the workload at TT splits, in mW, into 67.61 in the SRAMs (the
specification's 1.8 mW at full activity for each of the 16 added to the SRAM
view's own power on the workload), 2.61 in the clock network, 2.12 in
sequential and 2.34 in combinational cells, with 2.08 mW of leakage. Release
1.2 gave 67.65, 2.67, 1.99 and 2.20 mW. The SRAM figures rest on the SRAM's
typical view and are estimates.

8. Known Weaknesses
===================

The items below are known and left open. ``signoff/pending`` holds one row,
the derivative's tile check.

8.1 Derivative and the whole sign-off run
-----------------------------------------

- The 16 KB derivative's tile check (``make 16k-views``) fails. In the
  check's fixed tile, two of the four nets over the copies' reserved M7
  stripes are routed around a copy (220.904 and 176.640 um for 148.856 um).
  ``make 16k-tile-scan`` (run ``16k-tile-scan``) shows them on their tracks
  at 9 of 13 tile margins above and below the copies and with the global
  router's first routes kept, and the 32 KB block's abstract, with the same
  M7 obstructions, passes at every margin (``make fast-tile-scan``). Moved
  to tracks 3 or 4 of the same stripes, the two nets stay on their tracks.
  The detour comes from the global router's cell columns that hold only two
  or three of a stripe's tracks, not from the abstract. Three attempts were
  made: the outline phase, the abstract, and a copy of the abstract with a
  guard track opened beside each stripe, which moved the detour to another
  net at 12 of 39 scan points (run ``16k-tile-scan-2``). A placement grid
  for copies was not tried, since a copy's stripes fall at every phase of
  the router's cells (run record 16 KB Derivative: Trial, Freeze and
  Closure, section 4.3). The check stays as it is and fails, so
  ``make signoff`` fails on the derivative and the derivative is not signed
  off in full. In ``make views`` the other view checks run before the tile
  check. The sign-off command's ``--release`` does not judge the project's
  own pending row (run record Release 1.4, section 1).
- ``make signoff`` reached its end from a clean checkout only once, in the
  release 1.4 run, with its parts side by side. It took 3 hours 7 minutes
  on this machine, and two sign-off runs at once exceed its memory (run record
  Release 1.4, section 2).
- ``eco1-eq``'s bad case (release 1.0's netlist against ECO 1's routed
  netlist) ended undecided in both earlier clean runs of ``make signoff``
  with registers free. It is now searched from both resets, which decided it
  in the release 1.4 run and in three runs of three before it (Tools,
  section 4), while the good proofs keep registers free.
- The proof of revision 3 against revision 2 is a sequential miter with open
  tools, because the equivalence checker left one point undecided (Tools,
  section 4). It compares zero-delay RTL with the reset synchronizers
  powered up asserted, so glitches, metastability and scan mode are outside
  it (Naknek-SPM Specification, section 10.3).
- Four of the derivative's mutants survive the sign-off draw. ``make
  16k-mutant-proofs`` proves them equivalent, but mutant 16 only under an
  assumption on the surrounding blocks that is not proved, and mutant 19
  under one read from the RTL (Naknek-SPM Verification, section 9.3).
- The four-state pessimism of the write buffer's idle term is fixed only in
  revision 3. Revisions 1 and 2 keep it, and their own benches do not reach
  it (16 KB Derivative, section 4.2).
- The derivative's first flow result held on ``16k-trial``, ``16k-3`` and
  ``16k-final`` but missed on ``16k-5`` (87.1%), when the global-route
  repair had traded its slack down to +82.7 ps. Run ``16k-final``'s repair
  traded little, so it does not show how much of its 100% the via refit gave
  (16 KB Derivative, sections 4.4 and 4.5).
- The derivative's power and IR drop rest on the SRAM's typical view and are
  estimates, as for the 32 KB block. The simulator runs of its bench (``make
  16k-bench-sim``) were not made (Verification, section 9.5).

8.2 Revisions 1 and 2 and the ECOs
----------------------------------

- Revisions 1 and 2 return code 4 (or 8 for a REGION_CMD) from a command
  served in the cycle after an overlapping tag closes, because the fill
  tracker's overlap flag is registered. The RTL stays as it is. The
  Interface Datasheet states it as an erratum (section 8.3), and ECO 2's
  bench checks the same-tag case. The other-tag and region cases are
  characterized from a trace but not checked at the pins, where they look
  like a command served a cycle earlier (run record ECO 2, section 5).
- A write to ``PARK_COUNT`` that lost the parks of its own cycle would look
  at the pins like a write served a cycle later, so the bench checks the
  write rule as a bound and cannot catch that fault (run record ECO 1,
  section 6).
- ECO 1's tap buffers add one pin to each port's parked flag, which costs
  8.5 to 11 ps on the arbitration paths that start there, estimated by a
  lumped load on the release's extraction (Specification, section 8.1). The
  ECO's sign-off setup slack is that of release 1.0.
- One proof from the patched RTL to ECO 1's routed netlist found no register
  relation in 30 minutes, so the equivalence tool proves it in two steps
  through the patched RTL's own synthesis (ECO 1, section 4).
- ECO 2's sign-off hold slack at FF is +8.7 ps, met but under the 10 ps that
  the flow's routed margin aims for. Sign-off reads it 1.3 ps under the
  flow's extraction here, where it read ECO 1 1.4 ps over (ECO 2, section
  8).
- ECO 2's estimate read half the power saving that sign-off measured, since
  it leaves out switching power. Its hold part is timed on the flow's
  extraction, which reads about 8% more wire capacitance than sign-off's
  (ECO 2, section 8).
- The buffer census's slack less delay still marks 542 of the SRAM-input
  hold buffers of ECO 2 as not needed, but each of their chains broke the
  hold margin when it was taken out, so that figure is no guide there (ECO
  2, section 2).

8.3 The 32 KB block and its views
---------------------------------

- The SRAM is the kit's black box with a typical timing view only. Timing
  through it, its power and the IR drop are estimates, and DRC and LVS read
  it as its LEF pins (Integration Notes, section 10.5).
- DRC is judged on a sample of windows, 85 of 425 a run. The draw of
  ``full6`` and eight more on the same layout (seeds 1 to 8, ``make
  drc-draws``) passed, and together they judged 230 of the 425 windows. Each
  new draw added fewer windows, and the other 195, many of them over the
  SRAMs, were never judged (Sign-off Run ``full6``, section 4).
- No capture mode with both clocks pulsed is defined or timed. The shift
  mode checks only setup on functional paths between ``clk`` and ``hclk``
  (Hold and Clock-Tree Buffers, sections 2.2 and 5).
- The surviving control mutant is proved equivalent on the RTL with the
  testbench's model of the clock gate cell, not on a netlist (Verification,
  section 6).
- Equivalence is proved with ``scan_en`` and ``test_mode`` at 0. Scan is
  covered by the shift simulation only, and there is no ATPG.
- One four-state run on an intermediate RTL revision showed an unknown
  ``req_ready``. It did not recur on the frozen RTL, and its cause was not
  found (Verification, section 6).
- The abstract has been routed only in a small tile of two copies with 18
  nets, without supply connections, standard cells or a tile-level DRC. An
  MY copy needs a second M5 track pattern whose cost in the tile's routing
  capacity was not measured (Integration Notes, section 17).
- With a driver on each input, the models read the longest input port nets
  up to 10.2 ps apart from the routed block (hold up to 6.3 ps better at
  FF), because a model has a lumped pin capacitance (Integration Notes,
  section 10.4).
- The views are rebuilt by ``make views`` and are not kept in the
  repository. Rebuilt from the same layout and extraction, every view had
  the same SHA-256 but the GDS and SPEF, which differed only in their date
  fields (run record Release 1.0, section 3).
- The per-layer RC values are effective values for global-route estimates,
  refitted on this block. They are not wire properties and need a refit when
  the floorplan changes (Integration Notes, section 11).

8.4 Fast grade
--------------

- The fast grade met 1.0 ns at sign-off with LVT logic alone on its trial
  (+18.4 ps), so the plan's expected gap of 40 to 115 ps did not appear. The
  clock-gate and synthesis levers were kept for the margin they add (run
  record Fast Grade, section 9).
- The fast grade's RC table is the base grade's. The release run's fit
  (``make rc-fit``) is a measurement, and the table was not refitted.
- A sign-off run of the fast grade beside the release run was stopped by the
  machine's memory limit. Two full sign-off runs at once exceed it (Fast
  Grade, section 9).
- The fast grade's record rows in runs/signoff.csv are from run ``fast-1``,
  before its pins were fixed. The release run's wire length was 1.99% under
  them, close to the record check's 2%.
- The census places SRAM hold cells that lie further up a branch than the
  select's input from their recorded hold paths, which keep the 20 worst
  endpoints of each cell (Fast Grade, section 9).

9. Project's Checks
===================

9.1 Base grade
--------------

Up to release 1.4 (commit 20725df), ``make signoff`` ran the sign-off
command, then the project's own scripts below on the base grade's layout.
Each was seen to fail on a bad input. Section 10.3 gives the checks of
release 1.5.

================================  ==============================================================
Check                             Target
================================  ==============================================================
``check-floorplan``               frozen die, starting utilization, outline, SRAM rows and
                                  orientation, keep-outs, pin sides, routing layers, M7
                                  reservation and scan chains on the placed design; a turned
                                  SRAM and a die grown by forty rows must fail
``check-routed``                  the same on the final DEF with routed wires and no signal on
                                  M8 or M9, then the SLVT share (at most 35%), final utilization
                                  and port-flop clock arrivals; a copy with 40% SLVT must fail
``views``                         hand-off views, then three checks: the LEF abstract (every pin
                                  exact, supply pins on M9, M1 to M6 covered, reserved M7
                                  stripes open, under 1 MB, reads alone), the portable SDC of
                                  each mode and corner (reads with the views alone, nothing
                                  unconstrained, slacks equal to the sign-off SDC's) and each
                                  timing model in a wrapper (port slacks within 3 ps of the
                                  routed block, 12 ps with port drivers); damaged copies of each
                                  view must fail
``xcheck``                        short four-state simulation in which no control output is
                                  unknown after reset
``scan-sim-bad``, ``scan-sim``    scan shift through all eight chains of the routed netlist,
                                  clocks in phase and ``hclk`` leading; a broken chain link must
                                  fail
``correlate``                     global-route slack against sign-off slack, and the stage
                                  margins with their reasons; a shifted set of slacks and a
                                  margin without a reason must fail
``rc-fit``                        per-layer R and C fitted to the sign-off extraction (a
                                  measurement)
``mutant-proof``                  k-induction proof that the surviving control mutant is
                                  equivalent to the core port; a non-equivalent mutant of the
                                  same line must fail with a trace
``buffer-census``                 hold buffers by path class and mode, clock-tree cells by
                                  level; fails on a missing input or an unclassified buffer
================================  ==============================================================

Skew and insertion delay at the port registers are judged by the sign-off
clocks check. ``check-routed`` reports them from the flow's own timing.

9.2 ECO 1
---------

On ECO 1's layout ``make signoff`` runs the checks below, each also seen to
fail on a bad input.

======================  ========================================================================
Check                   Target
======================  ========================================================================
``eco1-check-routed``   the routed checks on the ECO's layout
``eco1-scan-sim``       the scan shift through all eight chains
``eco1-views``          the hand-off views with their checks; the abstract must be the same file
                        as release 1.0's
``eco1-xcheck``         the four-state check on the patched RTL
``eco1-eq``             the patched RTL against its synthesis, and that netlist against the
                        ECO's routed netlist, with the equivalence tool; the release's netlist
                        must be found different, searched from both resets
``eco1-mark-proof``     k-induction proof of the count's per-port mark over the patched core
                        port; a wrong reference must fail
``eco1-bench-bad``      nine bad variants of the patched RTL, each of which a bench run must
                        catch
``eco1-repair-demo``    the routed repair stage acting on a copy of the ECO's database with a
                        raised hold margin
======================  ========================================================================

9.3 ECO 2
---------

On ECO 2's layout it runs the checks below, each also seen to fail on a bad
input where it judges.

======================  ========================================================================
Check                   Target
======================  ========================================================================
``eco2-estimate``       the expected savings, from ECO 1's sign-off extraction and power table
                        and a trial of the hold pass (a measurement)
``eco2-check-routed``   the routed checks
``eco2-scan-sim``       the scan shift through all eight chains
``eco2-views``          the hand-off views with their checks; the abstract must be the same file
                        as release 1.0's
``eco2-eq``             ECO 2's routed netlist against ECO 1's with the equivalence tool; a copy
                        with an output buffer made an inverter must be found different
``eco2-census``         the hold and clock-tree buffer census of ECO 2's layout
``eco2-vt-twins``       every LVT master swapped in place has the RVT twin's size, pins and
                        obstructions in the LEFs; a copy with moved pins must fail
``eco2-bench-bad``      two bad variants of the revision 2 RTL, each of which the erratum check
                        must catch
======================  ========================================================================

9.4 Fast grade and released layouts
-----------------------------------

Then the fast grade is built and signed off with the checks below, each also
seen to fail on a bad input where it judges, and ``check-released`` compares
the final DEFs of releases 1.0 to 1.3 with their recorded SHA-256 sums (a
copy of release 1.0's DEF with one added byte must fail).

==============================  ================================================================
Check                           Target
==============================  ================================================================
``check-floorplan``             as for the base grade, on the fast grade's layout and with its
                                constraints; the starting utilization is held to the figure
                                measured on the fixed outline (52.42%)
``check-routed``, ``views``     as for the base grade, on the fast grade's layout and with its
                                constraints
``xcheck``, ``scan-sim-bad``    as for the base grade
``scan-sim``, ``correlate``     as for the base grade
``rc-fit``                      as for the base grade
``buffer-census-bad``           the census, which in this grade also fails on a hold cell at an
                                SRAM address, ``ce_in`` or ``we_in`` pin; a copy with one such
                                cell must fail
``eq-routed``                   the RTL against the fast grade's synthesis, and that netlist
                                against its routed netlist, with the equivalence tool; a copy
                                with an output buffer made an inverter must be found different
``fast-check-abstract-pins``    every pin of the fast grade's abstract equal to release 1.0's; a
                                copy with moved pins must fail
``fast-bench-bad``              two bad variants of the revision 2 RTL whose idle write-back
                                delays a load, each of which the new bench case must catch
                                (Naknek-SPM Verification, section 8.2)
==============================  ================================================================

9.5 Derivative
--------------

The 16 KB derivative is built and signed off in build/16k beside the base
grade (``16k-signoff-grade``, with the fast grade's list of checks on its
layout), and the checks below follow.

======================  ==========================================================================
Check                   Target
======================  ==========================================================================
``16k-bench-bad``       two bad variants of revision 3, one dropping bit 8 of the first line, one
                        giving 0x200 from ``LINE_COUNT`` at 256 lines, each caught by the
                        line-range checks' own message
``16k-bench-512``       the derivative's bench on revision 3 at 512 lines, all twelve runs
``16k-rev3-eq``         revision 3 at 512 lines proved equal to revision 2 under the AHB read
                        constraint
``16k-rev3-eq-bad``     a revision 3 with its core ports ready in reset found different
``16k-mutant-proofs``   the four surviving mutants proved equivalent by k-induction (mutant 16
                        under an assumption), each bad twin failing with a trace and each
                        cover reached (Verification, section 9.3)
======================  ==========================================================================

10. Release 1.5 (Revision 4)
============================

10.1 Change
-----------

Release 1.5 is revision 4 of the RTL in all three configurations,
``naknek_spm-rev4`` (the 32 KB block), ``naknek_spm_fast-rev4`` (the fast
grade) and ``naknek_spm_16k-rev4`` (the derivative). Revision 4 is a patch
on revision 3 (rev4/rtl.patch) that mends four rules of the Naknek-SPM
Interface Datasheet that revisions 1 to 3 broke: the first AHB transfer
after ``hresetn``, registers behind the instantiated clock gates in test
mode, the aging of a core against a fill stream, and the FLUSH rate
(Interface Datasheet, section 13, and Naknek-SPM Specification, section
11). It reads version 4 in ``ID``. Its bench (rev4/tb.patch) adds a test of
each rule, each of which fails on the released RTL (run record Revision 4:
Repair of Four RTL Defects, section 2). Each configuration was laid out by
a new run of its grade's flow on its frozen outline, with its own sign-off
configuration and the locked limits of its grade. Releases 1.0 to 1.4 and
their ECOs stay as they were, and ``make signoff`` at commit 20725df
rebuilds them.

10.2 Figures
------------

The table below gives the sign-off figures of revision 4, from run
``release-1.5`` on commit 23117d0, which gave SIGNOFF PASS with the release
bars on all three configurations (run record Revision 4: Repair of Four
RTL Defects, section 4).

==========================  =========  =========  =========  ===========  ========  ==========
Configuration               Setup ps   Hold ps    Area um2   Wire length  Power mW  Start util
==========================  =========  =========  =========  ===========  ========  ==========
``naknek_spm-rev4``         +47.7      +12.1      9,255      758,890      76.21     52.70%
``naknek_spm_fast-rev4``    +39.8      +13.1      9,270      750,872      87.89     53.74%
``naknek_spm_16k-rev4``     +59.4      +15.3      7,755      580,421      76.23     53.52%
==========================  =========  =========  =========  ===========  ========  ==========

10.3 Project's checks
---------------------

``make signoff`` now builds and signs off these three configurations only.
Each part runs a configuration's layout, its sign-off run (one at a time)
and the checks below on its layout, and two parts run beside them.

==============================  ================================================================
Check                           Target
==============================  ================================================================
``check-floorplan``,            as in section 9.1, on each configuration's layout and with its
``check-routed``                constraints; an item listed for the configuration in
                                signoff/pending is reported open (the starting utilization)
``views``                       as in section 9.1; the derivative's tile check fails and is
                                listed
``xcheck``, ``scan-sim-bad``,   as in section 9.1
``scan-sim``, ``correlate``,
``rc-fit``
``buffer-census-bad``           as in section 9.4, with no hold cell at an SRAM address,
                                ``ce_in`` or ``we_in`` pin in the fast grade and the derivative
``eq-routed``                   as in section 9.4
``rev4-bench-released``         the four new cases on revision 3 at 512 and 256 lines, each
                                failing with its own message (8 of 8)
``rev4-bench-bad``              a beat queue of two entries and a bridge that answers the held
                                first transfer with ERROR, each caught by its case
``rev4-fast-check-abstract-``   the fast grade's abstract pins against the 32 KB block's of
``pins``                        revision 4; a copy with moved pins must fail
==============================  ================================================================

10.4 Known weaknesses
---------------------

- The starting utilization misses 52% within 0.5 points on all three
  outlines (52.70%, 53.74% against the fast grade's 52.42%, 53.52%). The
  die areas are locked, so the outlines of the RTL freeze stay, and the
  misses stand in signoff/pending.
- A first address phase on the first ``hclk`` edge after ``hresetn``
  rises, held through a late resolution of the synchronizer, was run only
  in the review's own benches, since zero-delay simulation never resolves
  late. The bench starts on the second edge, the first that a synchronous
  master can use.
- The tag entries' and the request fields' new enables lie on timed paths
  in functional mode, and they set the derivative's second-worst path
  (+64.0 ps).
- The fill queue is not checked with ``test_mode`` high, since fill beats
  are not defined there.
- The bench of revision 4 was run in Verilator. Its four new cases also
  ran in the simulator, the other runs did not.
- The derivative's tile check fails as for release 1.4 (section 8.1).
- The flow results miss on the fast grade (87.1% within 30 ps), and the
  global-route margins of the 32 KB block and the fast grade are under
  their measured losses. The 32 KB block's abstract pins are not release
  1.0's. Release 1.6 mends all three (section 11).

11. Release 1.6 (Revision 4, the 32 KB Site Laid Out Again)
===========================================================

11.1 Change
-----------

Release 1.6 is release 1.5 with the 32 KB block and the fast grade laid out
again, from the same netlists. The 32 KB block's floorplan placed its pins
with the pin placer, which follows the netlist, so 860 of its 1,013 signal
pins had left release 1.0's positions. It now reads release 1.0's pin table,
as the fast grade has since release 1.3. Global route read the worst
endpoints 15 to 18 ps better than sign-off in release 1.5, because the RC
table, fitted with relative weights, left the capacitance of long and
many-pin nets 14% low. Each configuration of the 32 KB site now has its own
table, fitted to its release 1.5 layout with square-root weights (run
record Release 1.6: Pins and Flow Results of the 32 KB Site). The
derivative is release 1.5's layout, rebuilt unchanged.

11.2 Figures
------------

The table below gives the sign-off figures of release 1.6, from run
``release-1.6`` on commit 61d5626, against release 1.5. The run gave
SIGNOFF PASS with the release bars on all three configurations, and every
project check passed but the derivative's tile check (run record Release
1.6: Pins and Flow Results of the 32 KB Site, section 4).

==========================  =========  =========  =========  ===========  ========  ==============
Configuration               Setup ps   Hold ps    Area um2   Wire length  Power mW  Flow results
==========================  =========  =========  =========  ===========  ========  ==============
``naknek_spm-rev4``, 1.5    +47.7      +12.1      9,255      758,890      76.21     97.6%, +11.9
``naknek_spm-rev4``, 1.6    +61.0      +13.3      9,235      736,777      76.09     99.9%, -2.1
``naknek_spm_fast-rev4``,   +39.8      +13.1      9,270      750,872      87.89     87.1%, -12.2
1.5
``naknek_spm_fast-rev4``,   +32.4      +14.1      9,347      745,211      88.77     97.6%, -11.4
1.6
``naknek_spm_16k-rev4``     +59.4      +15.3      7,755      580,421      76.23     93.5%, +8.2
==========================  =========  =========  =========  ===========  ========  ==============

The flow results give the share of the 1,000 worst endpoints within 30 ps
of sign-off and the gap of the worst slacks in ps. Every stage margin
covered its measured loss on all three configurations of release 1.6.

11.3 Project's checks
---------------------

``make signoff`` runs the checks of section 10.3, and the two
configurations of the 32 KB site also run the check below.

==============================  ================================================================
Check                           Target
==============================  ================================================================
``check-site-pins``             the abstract's 1,013 signal pins against release 1.0's pin
                                table, each with its one shape and layer; a copy with moved
                                pins must fail
==============================  ================================================================

11.4 Known weaknesses
---------------------

- The starting utilization misses as in release 1.5 (section 10.4).
- The RC tables were fitted on release 1.5's layouts and not again on
  release 1.6's.
- The derivative's pins are placed from its own netlist and moved from
  release 1.4's. No check compares them with an earlier release.
- The other weaknesses of section 10.4 stand.
