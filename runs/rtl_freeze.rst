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
