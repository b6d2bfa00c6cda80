.. ==========================================================================
.. rtl_freeze.rst
.. RTL freeze and the fixed outline
.. ==========================================================================

==========
RTL Freeze
==========

1. Frozen Revision
==================

The RTL is frozen at commit 828f7f3 (``NUM_TAGS`` = 28), the last commit
that changed ``rtl/``. Every layout from the first placement to the sign-off
runs ``full1`` to ``full4`` was built from it. The whole sign-off runs
asked for no RTL change: their failures were in the supply grid, the scan
enable and test-mode nets, and the router's net names, all fixed in the
flow. From now on a change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit message.

2. Outline
==========

The outline comes from the 52% starting utilization and the 3:2 aspect
ratio of the specification, and is fixed from the freeze on. The figures
below are those of the floorplan check on the floorplan of run ``full4``.

===========================  ===================
Figure                       Value
===========================  ===================
Die                          240.57 x 160.38 um
Die area                     38,582.6 um2
Core                         236.25 x 156.06 um
Core area                    36,869.2 um2
Starting utilization         51.98%
Cells at the floorplan       7,805.7 um2
Taps                         124.1 um2
SRAMs (16)                   11,235.8 um2
===========================  ===================

The starting utilization counts the synthesized cells, the taps and the
SRAMs over the core area. The routed block of ``full4`` fills 55.2% of the
core, fill cells apart.

3. Outline as Given Figures
===========================

The floorplan script used to derive the outline from the cell area on every
run, so a resynthesis would have moved the die after the freeze. It now
builds the frozen die and core from the figures in the flow settings, and
the floorplan check fails on a die that differs from them by more than
0.001 um or on a starting utilization more than 0.5 points from 52%. The
derivation stays in the Naknek-SPM Floorplan document, section 2.1.

The floorplan built from the given figures has the same DEF as that of run
``full5``, apart from its header lines. A copy of the floorplan and placed
DEFs with die and core grown by forty rows fails the check, as below.

.. code-block:: text

   PASS utilization: 0.5198 (cells 7805.7, taps 124.1, SRAMs 11235.8 um2 over 36869.2 um2), target 0.52 +- 0.005
   PASS frozen_outline: die 240.570 x 160.380 um at (0.000, 0.000), frozen 240.570 x 160.380 um at the origin

   grown copy:
   FAIL utilization: 0.4862 (cells 7805.7, taps 124.1, SRAMs 11235.8 um2 over 39420.7 um2), target 0.52 +- 0.005
   FAIL frozen_outline: die 240.570 x 171.180 um at (0.000, 0.000), frozen 240.570 x 160.380 um at the origin
   check_floorplan: FAIL (6)

The placed, tree and routed DEFs rebuilt from the given figures were also
the same as those of ``full5``, so the layout did not move.
