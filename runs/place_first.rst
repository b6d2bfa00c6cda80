.. ==========================================================================
.. place_first.rst
.. First placements of the full netlist
.. ==========================================================================

===============
First Placement
===============

1. Runs
=======

``place-22`` placed the first full netlist (``NUM_TAGS`` = 22, 47,816
cells) on the designed floorplan. ``place-28`` placed the netlist at the
chosen 28 tags (49,552 cells) after the sizing study. Both ran floorplan,
scan swap, grid, global placement, scan stitching, repair and detailed
placement at 4 threads, in about 40 s.

2. Findings
===========

The first global route of ``place-22`` showed its tightest spot at a channel
mouth between two SRAM pairs (114% of what detailed routing can fill). Soft
placement blockages 8 um deep in the channel mouths moved the tightest spot
into the spine. The placer had also used a hold cell from the HB family as a
183 ps setup buffer, so the HB cells and SLVT are barred until hold repair.

The placement density was chosen from three runs on the same netlist. The
table below gives their figures.

=======  =======  ===========  ================
Density  WNS ps   Wire mm      Die above 100%
=======  =======  ===========  ================
0.45     +49.8    921          0.3%
0.60     +52.3    865          0.3%
0.75     +80.8    815          1.4%
=======  =======  ===========  ================

0.60 was kept, because it leaves room in the channels for the hold buffers
that the SRAM inputs will need after the clock tree, at a small cost in
slack against 0.75.

3. Results
==========

The worst paths of ``place-28`` run from a port's request register through
the bank select into a bank's write buffer (+101.6 ps, 21 stages), from a
write buffer's row back to a port's credit flag, and from the register file's
command fields into the fill tracker's overlap check. The SRAM address pins
have +131.7 ps and the SRAM read path +437 ps. No path needed an RTL change.

Hold with ideal clocks is -6.5 ps, on input ports with a minimum delay of 0
straight into their registers. Hold is repaired after the clock tree and is
not judged here. Overflow after global routing was 3 tracks on 3 gcell edges,
with no layer over its capacity.
