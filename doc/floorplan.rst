.. ==========================================================================
.. floorplan.rst
.. Naknek-SPM outline, SRAM rows, pins, grid and bumps
.. ==========================================================================

========================
Naknek-SPM Floorplan
========================

1. Design
=========

Naknek-SPM is laid out as one flat block on the ASAP7 kit. The sixteen
``fakeram_256x64`` banks stand in two rows of eight, one against the south
edge of the core and one against the north edge. Between them a logic spine
runs across the whole width. Each row is made of four facing pairs whose pin
edges share a channel, which holds the arbiters of the pair. Signals route up
to M7, a third of the M7 tracks is left to the tile mesh, and M8 and M9 carry
the power mesh that is the block's supply pin.

The placed layout is shown below (standard cells grey, SRAMs green, the
reserved M7 stripes as thin vertical lines).

.. image:: img/placed.png
   :width: 100%

2. Outline
==========

2.1 Derivation
--------------

The die is a 3:2 rectangle sized so that the starting utilization of the core
is 52%. Starting utilization is the area of the standard cells, the taps and
the SRAMs over the core area. It is measured on the floorplan database after
the flops have been swapped for scan flops and the taps are placed, before
any repair. The core was computed from the measured areas, the SRAMs and taps
were placed, the areas measured again, and the step repeated until the
result lay within 0.2 points of the target.

This derivation was made once, on the netlist of the RTL freeze, and its
outline is now fixed. The floorplan script builds the die and core below as
given figures, so that a resynthesis or an ECO cannot move them. The
measured areas and the frozen outline are listed below.

=============================  ==============  =================================
Quantity                       Value           Note
=============================  ==============  =================================
standard cells                 7,805.7 um2     after the scan swap, taps apart
taps and end caps              124.1 um2       ``TAPCELL_ASAP7_75t_R``, 25 um
SRAMs                          11,235.8 um2    16 x 16.72 x 42.0 um
core                           236.250 x       36,869.2 um2, 4,375 sites by
                               156.060 um      578 rows
die                            240.570 x       38,582.6 um2, ratio 1.5000
                               160.380 um
starting utilization           51.98%          target 52%
=============================  ==============  =================================

2.2 Frozen outline
------------------

The die must be exactly 240.570 x 160.380 um with its origin at (0, 0), and
the starting utilization must stay within 0.5 points of 52%. The floorplan
check fails on either. A netlist whose cells move the starting utilization
beyond that tolerance needs a new freeze of the outline by the derivation
above, not a silent change of the die.

2.3 Minimum core
----------------

The arrangement needs a core of at least 192 x 128 um: eight SRAMs and four
12 um channels across, and two SRAM rows around a 44 um spine. The floorplan
script stops with a message when the frozen core is smaller.

3. SRAM Arrangement
===================

3.1 Rows and pairs
------------------

Banks 0 to 7 form the south row and banks 8 to 15 the north row, west to
east. Bank pair ``(2k, 2k+1)`` shares a channel. The left SRAM of a pair is
mirrored so that both pin edges face the channel, and the backs of
neighbouring pairs abut. The SRAMs are found by their master name, and each
instance's bank number is taken from its name.

The orientation of each position is given below. The north row is also
flipped about x, so that the address, enable and clock pins at the top of the
macro face the spine, as they do in the south row.

=========  =================  ================  ===============================
Row        Left of a pair     Right of a pair   Pin edge
=========  =================  ================  ===============================
south      MY                 R0                facing the channel
north      R180               MX                facing the channel
=========  =================  ================  ===============================

3.2 Dimensions
--------------

Channels are 20 um wide where the row ends then keep at least 15 um each,
enough for taps. Otherwise, as for this netlist, the spare width of the core
goes into the channels. The dimensions of the arrangement are listed below.

=============================  ================  ===============================
Dimension                      Value             Rule
=============================  ================  ===============================
SRAM                           16.72 x 42.0 um   kit macro
channel                        25.380 um         (core width - 8 x 16.72) / 4,
                                                 in whole sites
row end                        0.054 um          what the whole sites leave
spine height                   71.52 um          core height - 2 x 42.0
halo around each SRAM          2.0 um            no rows, no cells
channel mouth blockage         8.0 um deep       soft, at the spine end
=============================  ================  ===============================

Rows beside a macro that are narrower than 14 um get no tap and are
removed, so no cell can be placed beyond the tap distance there.

The last 8 um of each channel at the spine carries a soft placement blockage.
Without it the tightest global routing cells of the placed design lay in a
channel mouth, where the pin-edge wires turn into the spine. The global
placer keeps out of the blockage, while repair and the hold buffers of the
SRAM inputs may still use it.

4. Pins
=======

Every pin is placed by a region on its edge, from the port names. The pin
groups are listed below.

=================================  ========  ================================  =======
Ports                              Edge      Span                              Layers
=================================  ========  ================================  =======
``core0_*`` to ``core3_*``         south     one quarter each, west to east    M5
``clk``, ``rst_n``                 south     middle, within 2 um               M5
``fill_*``, ``wb_*``               west      height of the spine               M4, M6
``h*`` (AHB-Lite, ``hclk``,        north     west half                         M5
``hresetn``)
``scan_in[i]``, ``scan_out[i]``    north     eighth i, west to east            M5
``scan_en``, ``test_mode``         north     middle, within 6 um               M5
=================================  ========  ================================  =======

The core ports reach the spine over the south SRAM row on M5 and M7, which
the SRAMs leave free.

The pin placer chooses each pin's place within its region from the netlist,
so another netlist of the same ports gets other places. The 1.0 GHz grade
must fit release 1.0's site, so its floorplan creates every pin with
release 1.0's exact shape from a table written from release 1.0's
floorplan (``make pin-table``) instead of running the placer.

5. Routing Layers
=================

Signals route on M2 to M7, with M1 kept for cell pins. M8 and M9 carry only
the supply mesh.

One third of the M7 tracks is reserved for the tile mesh. In each group of 24
M7 tracks, counted from the first track inside the core, tracks 8 to 15 are
covered by a routing blockage that runs the full height of the die. The
stripe pattern is given below.

=============================  ==============
Quantity                       Value
=============================  ==============
M7 track pitch                 0.064 um
group                          24 tracks, 1.536 um
reserved                       8 tracks, 0.480 um wide
free between stripes           1.024 um
stripes on this die            154
=============================  ==============

No metal of any kind lies on the reserved tracks. The grid has no M7 straps,
and its M5 to M8 via stacks land only on free M7 tracks (section 6).

6. Power Grid
=============

6.1 Straps
----------

The straps of the core grid are listed below. Offsets count from the core's
lower left corner, and each layer carries VDD and VSS in turn.

=====  ==========  ==========  ==========  ======================================
Layer  Direction   Width (um)  Pitch (um)  Placement
=====  ==========  ==========  ==========  ======================================
M1     rows        0.018       0.27        cell rails
M2     rows        0.018       0.27        over the M1 rails
M5     vertical    0.120       6.144       VDD and VSS each centred in a free M7
                                           zone, two groups apart
M6     horizontal  0.288       5.4         offset 0.513
M8     horizontal  1.600       10.8        between the M6 pairs, offset 2.0
M9     vertical    1.600       7.2         offset 2.0, the block's supply pin
=====  ==========  ==========  ==========  ======================================

The M5 pitch is four M7 groups, so every M5 strap lies in the middle of a free
M7 zone. The M8 straps fall in the gaps between M6 pairs, so the M6 landing
pads of the stacks never touch an M6 strap of the other net.

6.2 Connections
---------------

The layers are joined as follows.

============  ======================  ===============================================
Layers        Cut pitch               Note
============  ======================  ===============================================
M1 to M2      default                 along the rails
M2 to M5      default                 stacks through M3 and M4
M5 to M6      default                 strap crossings
M5 to M8      0.078 um, 7 rows        stacks through M6 and M7, on free M7 tracks
M8 to M9      0.114 um                mesh crossings
M4 to M5      default                 SRAM supply stripes under the M5 straps
============  ======================  ===============================================

The 0.078 um cut pitch keeps the V6 cuts of the stack at the deck's spacing,
and 0.114 um keeps the V8 arrays legal. The M5 to M8 stacks are held to
seven cut rows, so that their M6 landing is 522 nm tall, under the 640 nm
limit on the vertical width of M6, and their V6 and V7 arrays line up, which
gives every V7 cut its M7 enclosure. Each SRAM carries its VDD and VSS on
horizontal M4 stripes. The core's M5 straps run over the macros and are
joined to those stripes by a macro grid with a 2 um halo. Where an M5 strap
only grazes a macro's edge no via fits there, and the straps on either side
connect the stripe.

7. Bump Sites
=============

The tile feeds the block through 16 um pads on the M9 mesh. The pads form a
checkerboard at a pitch of 25.2 um, so each rail has a pad every 50.4 um
along rows and columns. Each pad is centred on the M9 strap of its net
nearest to the checkerboard point and feeds the straps of its net under it.
The figures are listed below.

=============================  ==============
Quantity                       Value
=============================  ==============
pad                            16 x 16 um
pitch, checkerboard            25.2 um
pitch, one rail                50.4 um
pads on this die               9 x 6, 27 VDD and 27 VSS
feed points per pad            9 (3 straps x 3 heights)
=============================  ==============

The floorplan flow writes the feed points as ``power_sources.toml`` in the
layout build folder, in the form of the sign-off configuration's ``[power]``
sources (layer M9, x and y in um). The limit is a static drop of 2% on each
rail with 1.8 mW for each SRAM. An estimate on the placed design at the
typical corner (activity 0.2, 55 mW in all) gave a worst drop of 0.95% on
VDD and 0.61% on VSS. The sign-off run ``full4`` on the routed block, with
the seven-row stacks, gave 0.79% on VDD and 1.02% on VSS.

8. Scan Chains
==============

Every flop is swapped for its scan twin after the floorplan, and eight
chains are stitched by location after the first global placement. The core
is cut into eight strips of equal flop count from west to east. Chain i runs
down the west half of strip i and back up the east half, so that it starts
and ends below its own pins. The chain whose strip holds the centre of the
``hclk`` flops begins with them and joins its ``clk`` flops through a lockup
latch (``DLLx1``) clocked by ``hclk``, and it takes that many fewer ``clk``
flops. No chain ends on a flop that takes data from the other clock or a
reset pin. ``scan_en`` reaches every scan enable through a root buffer, one
buffer for each chain and one for every 32 flops.

Once the clock trees are built, the tree stage puts the ``clk`` flops of
each chain in order of their parent branch and leaf buffer, keeping the
placed order within a leaf. A hop between flops of one leaf sees almost no
skew, while a hop between leaves needs hold buffers, so the reorder took the
hops between leaves from 5,793 to 1,791. The ``hclk`` segment, the lockup
latch and the last flop of each chain keep their places, and the chains
keep their flops and lengths.

The placement stage writes the stitched netlist (``2_place.v``) and the
placed chain list (``scan_chains_place.txt``), and the tree stage writes the
final chain list (``scan_chains.txt``) that the routed-design checks and the
shift simulation read. The chain list has one line for each element, with the fields
below. Each ``SDFH`` inverts (its output is
``QN``), and the lockup latch does not.

=============  ================================================================
Field          Meaning
=============  ================================================================
chain          0 to 7, fed by ``scan_in[chain]``, read at ``scan_out[chain]``
position       0 at the scan input
kind           ``flop`` or ``lockup``
instance       name in the netlist, without escapes
clock          ``clk`` or ``hclk``
=============  ================================================================

9. Checks
=========

``make check-floorplan`` holds the placed design to the rules below, and
then makes sure that two bad copies fail them: one with an SRAM turned, and
one whose die and core grew by forty rows (10.8 um), which must fail both the
frozen outline and the starting utilization.

=============================  ================================================
Check                          Rule
=============================  ================================================
starting utilization           52% within 0.5 points, on the floorplan database
frozen outline                 die 240.570 x 160.380 um at the origin, within
                               0.001 um
outline                        die width over height 1.5 within 0.5%
minimum core                   192 x 128 um
SRAMs                          16, pins facing the channel, south row banks 0
                               to 7 and north row 8 to 15 flush with the core
                               edge within 0.05 um, backs abutting, fixed
keep-out                       no cell within 2 um of an SRAM
pins                           each group on its edge and span (section 4),
                               none above M7
layers                         signals to M7, M8 and M9 for supply only
M7 reservation                 every stripe present, no metal on it
scan chains                    eight, lengths within 1% or 2 flops, each
                               element fed by the one before, ``scan_out``
                               driven by the last flop
scan enable                    every scan flop reached from ``scan_en``
                               through buffers only
=============================  ================================================
