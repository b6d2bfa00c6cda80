.. ==========================================================================
.. cts_sram_clock.rst
.. SRAM clock pins on the register tree of clk
.. ==========================================================================

=====================================
Clock Tree Runs: SRAM Clock Hook-up
=====================================

1. Purpose
==========

The sixteen ``fakeram_256x64`` clock pins must be clocked together with the
flops of ``clk``, so that the read data and the arbiters' registers see no
skew beyond that of the flops themselves. The tree builder puts bare macro
clock pins on a tree of their own, so three ways of hooking them up were
tried on the same placement (``2_place``, SS setup +101.6 ps, hold -6.5 ps
with ideal clocks). Each run took about 35 s with 4 threads.

2. Runs
=======

2.1 Pins moved to the nearest leaf after the tree
-------------------------------------------------

The SRAM clock pins were disconnected before the tree and joined to the
nearest leaf net afterwards. The first version read the leaf driver's place
wrongly (the database call returns a status ahead of the coordinates), so
every SRAM went onto two leaves up to 222 um away. The late arrival at the
SRAMs rose to 1,015 ps against 300 ps at the flops, and SS setup fell to
-162 ps.

With the place corrected, the SRAMs landed on leaves 3 to 18 um away, with
arrivals within 10 ps of the flops. Reading the hook-up list showed that
most of those leaves lie behind clock gates (``clknet_0__010835_`` and the
like): an SRAM there is clocked only while that gate's enable is high, which
is a functional fault that timing does not show. Such leaves were then
excluded.

2.2 Ungated leaves only
-----------------------

Only 47 leaf nets reach the port without a clock gate, so some SRAMs were
joined to leaves 50 to 110 um away. The lines below are from the SS and FF
arrivals report (``cts_arrivals.txt``).

.. code-block:: text

   group    pins  late_min  late_max late_mean early_min early_max early_mean
   sram       16     330.4     601.1     409.9     170.0     362.4     218.5
   flop     9113     295.8     376.5     321.5     143.4     178.7     157.3

The tree repair could not pull the long SRAM branches back, and hold repair
inserted 8,857 buffers.

2.3 A buffer at each SRAM clock pin before the tree
---------------------------------------------------

Each SRAM gets a ``BUFx4`` placed at its clock pin before the tree is built
(``insert_buffer -load_pins``). The buffer's input is an ordinary sink to
the tree builder, so it is balanced with the flops, and the SRAM sits one
stage below it exactly as a flop sits below a leaf buffer. This is the
version in the flow.

.. code-block:: text

   group    pins  late_min  late_max late_mean early_min early_max early_mean  slew_max
   sram       16     299.4     311.2     304.4     151.2     160.9     156.0      29.8
   flop     9113     286.7     311.9     300.4     135.5     159.7     148.0      48.4

3. Results
==========

The figures of the three runs after the post-tree repair are compared below
(placement estimates, SS and FF Liberty, 10 ps hold margin).

==========================  ============  ============  ============
Figure                      2.1 (gated)   2.2           2.3
==========================  ============  ============  ============
SRAM late arrival at SS     325-347 ps    330-601 ps    299-311 ps
flop late arrival at SS     299-342 ps    296-377 ps    287-312 ps
SS setup WNS                +32.2 ps      +10.8 ps      +35.2 ps
SS hold WNS                 +27.9 ps      +12.7 ps      +15.4 ps
FF hold WNS                 +8.4 ps       +6.8 ps       +7.3 ps
hold buffers                4,075         9,132         4,186
functionally correct        no            yes           yes
==========================  ============  ============  ============

The tree of ``clk`` in 2.3 has 1,872 buffers (1,707 leaves), a built latency
of 275 to 296 ps and 20.9 ps of tree skew with a 30 ps limit. The tree of
``hclk`` has 45 buffers, 125 to 130 ps. Slew at every register and SRAM
clock pin is under 50 ps at SS, so the 60 ps limit at the typical corner
holds with room.

After the changes that the sign-off run asked for (port buffers, both
modes in the repair) and the scan stage's move of the clock gates' test
enable to ``scan_en``, the same hook-up gives the arrivals below. The tree
of ``clk`` then has 1,936 buffers, 289 to 305 ps of built latency and
15.3 ps of tree skew.

.. code-block:: text

   group    pins  late_min  late_max late_mean early_min early_max early_mean  slew_max
   sram       16     307.3     321.4     312.4     156.3     163.2     160.3      29.8
   flop     9113     301.8     319.7     309.9     141.0     164.5     153.6      46.2

4. Unchecked
============

The FF hold margin ends at +7.3 ps, under the 10 ps asked of the repair,
because the repair stops once every end meets zero. Timing here is on
placement estimates; the routed and extracted figures are in the route and
sign-off records.
