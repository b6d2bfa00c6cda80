.. ==========================================================================
.. sizing.rst
.. Fill tag count chosen from trial synthesis
.. ==========================================================================

==========================
Sizing Study: ``NUM_TAGS``
==========================

1. Purpose
==========

The block is planned at about 50,000 standard-cell instances, and the number
of fill tags (``NUM_TAGS``, 16 to 48) is the parameter that moves its size
most. The RTL was synthesized at the default of 32 tags, and the tag count
nearest to 50,000 instances was then found. No logic was added or removed for
this.

2. Method
=========

Each point is one synthesis run at the slow corner (SS, R and L flavours),
with the functional constraints at 1.176 ns, registers kept and clock gating
on. The count is of standard-cell instances in the synthesized netlist, so
the sixteen SRAMs are left out. Scan flops replace plain flops one for one,
but lockup latches, clock tree and repair buffers and hold cells come later
and are not in these figures. The commands were:

.. code-block:: sh

   make synth NUM_TAGS=32
   make synth NUM_TAGS=22      # and 16, 20, 21, 23, 24, 25, 26
   make eq NUM_TAGS=22

A run with ``NUM_TAGS`` on the command line writes to
``build/synth/tags_N/`` and leaves the netlist of the RTL default in
``build/synth/`` alone.

3. Results
==========

The table below gives each run's instance count, register count and cell
area (SRAMs included, 16 x 702.2 um2) and the setup margin that synthesis
estimated for the 1.176 ns clock.

========  =========  =========  ===========  ==========
NUM_TAGS  Instances  Registers  Area (um2)   Est. slack
========  =========  =========  ===========  ==========
16        48,595     8,726      17,709.9     0 ps
20        49,879     8,898      17,877.1     +3 ps
21        49,394     8,941      17,867.4     +2 ps
**22**    **50,052** 8,986      17,916.2     +7 ps
23        50,352     9,029      17,904.6     +4 ps
24        51,180     9,072      18,023.4     +5 ps
25        51,280     9,115      18,046.0     +5 ps
26        51,725     9,158      18,083.8     +17 ps
32        51,813     9,418      18,189.3     +4 ps
========  =========  =========  ===========  ==========

A tag costs 43 registers. Between 16 and 32 tags the count grows by 201
instances a tag on average, but single steps scatter by several hundred
instances (21 tags came out below 20), because synthesis trades every spare
picosecond for area and each run lands a few picoseconds from the clock.
Neighbouring points were therefore measured rather than extrapolated from
the count at 32.

4. Choice
=========

``NUM_TAGS = 22`` gives 50,052 instances, 52 over the plan, and is the
nearest of the points measured (20 tags gives 49,879, 121 under). The
netlist at 22 tags was proved equivalent to the RTL at the same setting.

An earlier revision of the RTL gave 51,737 instances at 32 tags and pointed
to 24 tags (50,348). The figures above are from the RTL as it stood at the
end of the study. A later RTL change moves them, and the runs at 32 and at
the chosen value should then be repeated. The RTL default is still 32 and is
to be changed in the RTL.
