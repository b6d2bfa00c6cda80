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
   make synth NUM_TAGS=28      # and 16 to 48 as in the table
   make eq

A run with ``NUM_TAGS`` on the command line writes to
``build/synth/tags_N/`` and leaves the netlist of the RTL default in
``build/synth/`` alone.

3. Results
==========

The table below gives each run's instance count, register count and cell
area (SRAMs included, 16 x 702.2 um2) and the setup margin that synthesis
estimated for the 1.176 ns clock. All runs are of the RTL at the commit that
set the default to 28, with 4 threads.

========  =========  =========  ===========  ==========
NUM_TAGS  Instances  Registers  Area (um2)   Est. slack
========  =========  =========  ===========  ==========
16        49,166     8,726      17,756.0     0 ps
20        47,955     8,898      17,791.7     +2 ps
22        47,800     8,986      17,778.7     +2 ps
24        48,814     9,072      17,889.6     +1 ps
26        49,513     9,158      17,991.9     +5 ps
27        48,912     9,201      17,936.2     +1 ps
**28**    49,552     9,244      18,009.2     +8 ps
29        52,091     9,289      18,213.0     +1 ps
30        50,666     9,332      18,123.0     +1 ps
32        50,823     9,418      18,168.1     +14 ps
40        54,217     9,762      18,531.2     +4 ps
48        55,955     10,106     18,796.5     +5 ps
========  =========  =========  ===========  ==========

A tag costs 43 registers. Between 16 and 48 tags the count grows by about
210 instances a tag on average, but single steps scatter by up to 2,500
instances (29 tags came out 2,500 above 28), because synthesis trades every
spare picosecond for area and each run lands a few picoseconds from the
clock. Neighbouring points were therefore measured rather than extrapolated
from the count at 32.

4. Choice
=========

``NUM_TAGS = 28`` gives 49,552 instances, 448 under the plan, and is the
nearest of the points measured (26 tags gives 49,513 and 30 tags 50,666).
The RTL default is 28.

An earlier revision of the RTL gave 51,813 instances at 32 tags and 50,052 at
22, and pointed to 22. The RTL then changed, among other things gaining resets on two control outputs and
an instantiated reset bypass, and the counts above were taken again on the
revision that sets the default.
