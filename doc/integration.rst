.. ==========================================================================
.. integration.rst
.. Naknek-SPM placement, pins, supply, timing and views
.. ==========================================================================

===============================
Naknek-SPM Integration Notes
===============================

1. Design
=========

Naknek-SPM is delivered as one hardened block, ``naknek_spm``, of 240.570 x
160.380 um on the ASAP7 kit. A tile places it sixteen times and routes its
own mesh over it. The block routes its signals on M2 to M7, leaves a third of
the M7 tracks free for the tile, and carries its supply mesh on M8 and M9,
whose M9 straps are the block's supply pins. Every figure below comes from
the routed block of release 1.0 (run record Release 1.0 in runs/) unless
another run is named.

2. Placement
============

2.1 Orientations
----------------

The core ports lie on the south edge, the fill and write-back ports on the
west edge and the AHB-Lite slave on the north edge (section 3). The
orientations that keep those sides are listed below.

===========  =====================  ==============  =========  ===========
Orientation  Core ports             Fill and        AHB-Lite   Allowed
                                    write-back
===========  =====================  ==============  =========  ===========
R0 (N)       south                  west            north      yes
MY (FN)      south                  east            north      yes (2.3)
MX (FS)      north                  west            south      no
R180 (S)     north                  east            south      no
R90, R270    east or west           north or south  east/west  no
===========  =====================  ==============  =========  ===========

A quarter turn is never allowed, because the reserved M7 stripes then run
across the tile mesh and the pin layers lose their preferred direction. A
copy in MY takes its fill and write-back ports to the east edge, so it suits
a gather engine that lies east of the block, but it needs a second M5 track
pattern in the tile (section 2.3). The abstract's ``SYMMETRY`` allows the
tile's placer to mirror about the y axis only.

2.2 Keep-out
------------

The block's own cells stay 2.16 um inside its edge (the core margin), and
its pins reach the edge itself. The tile should keep its standard cells and
other blocks at least 2.0 um from the block's edge, so that its router has
room to turn into the pins on M4 to M6 from outside. This figure is a
recommendation and was not derived from a tile route. The smoke test of
section 10.2 routed pins of two copies standing 2.118 um and 2.412 um apart.

2.3 Grid alignment
------------------

The block's tracks on M4 to M7 start from its own origin with the kit's
offsets, as the tile's start from the tile's origin, and their pitches
divide 0.192 um. An R0 copy whose origin lies on a multiple of 0.192 um in
x and y therefore has every pin on the tile's tracks. Its reserved M7
stripes repeat every 1.536 um (eight such multiples) and the first starts
2.688 um right of its origin, so a tile whose mesh stripes start at x = m
(mod 1.536 um) places R0 copies at x = m - 2.688 (mod 1.536 um). Copies in
R0 side by side then stand at a pitch of 242.688 um (158 stripe pitches),
with a gap of 2.118 um.

Mirrored about the y axis, the first stripe starts 2.394 um from the copy's
left edge, since the die width is not a whole number of stripe pitches, and
an MY copy beside an R0 copy leaves a gap of 2.412 um. An MY copy cannot
have both its stripes on the M7 tracks and its M5 pins on the kit's M5
tracks, because the two conditions on its position differ by 0.016 um.
Where its stripes are aligned, its M5 pins lie 0.024 um (half a track) off
the M5 tracks, and the router finds no access point for them. A tile with
MY copies must therefore add a second M5 track pattern, at an offset of
0.036 um and a pitch of 0.048 um, over those copies' pin edges. The tile
smoke test of section 10.2 routes an MY copy with that pattern and fails
without it. What the second pattern costs in the tile's routing capacity
has not been measured.

3. Pins
=======

The signal pins are placed on the die edge, one pin shape for each port bit.
Pins on M5 (south and north edges) are 0.024 um wide and 0.084 um deep. On
the west edge, pins on M4 are 0.024 um tall and 0.084 um deep, and pins on M6
are 0.032 um tall and 0.069 um deep. The windows below give the span of pin
centres along the edge, from the routed block (``make pin-report``), with x
measured from the west edge and y from the south edge in R0.

======================  ======  =======  ======  ======  ===================
Ports                   In      Out      Edge    Layers  Window (um)
======================  ======  =======  ======  ======  ===================
``core0_*``             87      67       south   M5      x 43.404 to 58.092
``core1_*``             87      67       south   M5      x 64.428 to 117.228
``core2_*``             87      67       south   M5      x 123.372 to 150.252
``core3_*``             87      67       south   M5      x 182.508 to 197.196
``clk``, ``rst_n``      2       0        south   M5      x 118.380 to 118.476
``fill_*``              146     1        west    M4, M6  y 73.356 to 95.148
``wb_*``                1       141      west    M4, M6  y 61.932 to 84.112
AHB-Lite (``h*`` bus)   52      34       north   M5      x 38.028 to 68.076
``hclk``                1       0        north   M5      x 43.212
``hresetn``             1       0        north   M5      x 92.076
``scan_in[i]``,         8       8        north   M5      x 2.028 to 211.596
``scan_out[i]``
``scan_en``,            2       0        north   M5      x 114.348 to 114.444
``test_mode``
======================  ======  =======  ======  ======  ===================

The AHB-Lite window leaves out four inputs that the block does not read
(``haddr[1:0]``, ``htrans[0]`` and ``hwdata[28]``). The pin placer put them
apart from their group, at x = 2.124 to 2.316 um and at x = 117.612 um
(``haddr[0]``), and the tile may leave them unconnected or tie them. The scan
windows spread over the north edge because each chain has its pins above its
own strip of the core.

4. Routing over the Block
=========================

One third of the M7 tracks is reserved for the tile mesh. The stripes are
listed below. No metal of the block lies on them, and the block's abstract
leaves them open.

=============================  ===========================================
Quantity                       Value
=============================  ===========================================
M7 track pitch                 0.064 um
stripe width                   0.480 um (8 tracks)
stripe pitch                   1.536 um (24 tracks)
first stripe (R0)              2.688 to 3.168 um from the west edge
last stripe (R0)               237.696 to 238.176 um
stripes                        154, the full height of the die
=============================  ===========================================

In the abstract each M7 opening is one M7 spacing (0.032 um) wider than its
stripe on either side, so that the tile keeps the outer track of each stripe.
The block's nearest M7 metal lies 0.096 um from a stripe on the routed block.
The tile may route on M7 only inside the stripes over the block. M8 and M9
over the block carry the block's supply mesh. The tile connects to the M9
straps for supply (section 5) and must route no signal on M8 or M9 over the
block. The abstract obstructs only the M8 straps and carries the M9 straps
as pins, so the gaps between them stay open, and the tile must keep its
signals out of them by a routing blockage or its own layer rules. M1 to M6
are fully used by the block apart from the pin windows at its edge.

5. Supply
=========

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS
and 0.77 V at FF). Its supply pins are the M9 straps, 1.6 um wide at a pitch
of 7.2 um, running the full height of the core. The M8 straps below them
belong to the same mesh and are obstructions in the abstract. The tile feeds
the block through 16 um bump pads on the M9 straps, in a checkerboard at a
pitch of 25.2 um, so that each rail has a pad every 50.4 um. The 54 pads of
one copy (27 VDD, 27 VSS) are counted in the Naknek-SPM Floorplan, section
7, and their centres are written by the grid stage into
``build/pnr/reports/bump_sites.txt``.

The static drop measured by sign-off assumes exactly that pattern, with
nine feed points under each pad. On the routed block it was 0.79% on VDD and
1.02% on VSS, at the workload's power with 4.23 mW for each SRAM (2.43 mW
from the SRAM's Liberty and the specification's 1.8 mW added). The limit of
2% on each rail covers the block from those feed points to its cells. The
drop in the tile's own grid, bumps and package comes on top and is budgeted
at tile level. A tile that feeds the block with fewer pads, or from M9
straps alone, must run its own drop analysis with the block's current.

6. Clocks
=========

The block has two clocks, ``clk`` (1.176 ns, 850 MHz) and ``hclk`` (2.5 ns,
400 MHz). They are asynchronous, and every crossing between them is made
inside the block (Naknek-SPM Specification, section 3.1). The tile must
therefore time no path between them through the block. In shift mode both run
at 10 ns. Both clocks must run without stopping in functional operation.

Each clock pin drives its own tree inside the block. The insertion delay from
the clock pin to the register clock pins of the routed block is listed below,
in ps, in the functional mode with propagated clocks and no driver on the
clock pin. Each figure is midway between the early and late arrival, with the
block's 5% derates, and the SRAMs and clock gates are not counted as
registers. The skew column is the spread of those figures over all registers
of the clock. The sign-off clocks check judges a narrower figure, the spread
of the port registers about their mean (17.5 ps on release 1.0). The shift
mode gives the same figures.

======  ======  ======  ======  ======  ======  =====================
Corner  Clock   Min     Mean    Max     Skew    Clock pin capacitance
======  ======  ======  ======  ======  ======  =====================
SS      clk     233.7   245.5   263.1   29.3    11.5 fF
SS      hclk    106.4   109.9   113.8   7.5     4.6 fF
TT      clk     171.9   182.2   195.6   23.7    11.7 fF
TT      hclk    77.2    81.4    84.8    7.6     4.7 fF
FF      clk     136.8   146.5   159.6   22.9    12.0 fF
FF      hclk    61.2    65.6    69.0    7.8     5.0 fF
======  ======  ======  ======  ======  ======  =====================

The port budgets of section 8 count from the mean arrival at the block's
registers. A tile that times the block from its netlist and SPEF sees that
point directly, through the reference register that each delivered SDC
names. A tile that times the block from its Liberty models sees arcs that
count from the clock pin. The budgets file of each model (section 10.4)
then names a reference register near the mean and moves every budget by
that register's arrival: the late arrival is added to each maximum input
delay and the early one to each minimum, and outputs take the opposite
arrivals less the reconvergence credit that the block takes against the
register. In both cases the tile balances the clock of its own registers
that exchange data with the block to the block's clock pin plus the mean
insertion of the table. Each of the sixteen copies of one tile has its own
tree, and the skew between copies is the tile's skew at their clock pins.

7. Resets
=========

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Each is
synchronized inside the block by two flops. Either may therefore be asserted
and released at any time with respect to its clock. Each reset pin must stay
low for at least 24 ``clk`` cycles and 12 ``hclk`` cycles, whichever is
longer (30 ns at the functional clocks), and both clocks must run while it is
low. The two resets may come in any order, and a reset of one domain alone is
defined. The core reset clears the line state, fences every tag and makes the
AHB slave answer ERROR, and the SRAM contents are kept. The fabric reset
resets only the bridge and its half of the mailbox. The full behaviour, and
the first access after a reset, are given in the Naknek-SPM Interface
Datasheet, section 10.

With ``test_mode`` high, the internal resets follow the pins directly,
bypassing the synchronizers, so that a tester controls them in scan
capture. ``test_mode`` must be low in functional operation.

8. Boundary Timing
==================

8.1 Port budgets
----------------

Every input is registered near its pin and every output is driven from a
register. The port budgets are listed below. Each counts from the mean
arrival of the port's clock at the block's registers (section 6), every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

======================  =====  ==========  ==========  ==========  ==========
Ports                   Clock  Input max   Input min   Output max  Output min
                               (ps)        (ps)        (ps)        (ps)
======================  =====  ==========  ==========  ==========  ==========
``core*``               clk    470         0           470         0
``fill_*``, ``wb_*``    clk    590         0           590         0
AHB-Lite (``h*`` bus)   hclk   1100        0           1100        0
``scan_in``,            clk    470         0           470         0
``scan_out``, func
``scan_in``,            clk    3000        0           3000        0
``scan_out``, shift
``rst_n``, func         clk    0           0           n/a         n/a
``hresetn``, func       hclk   1100        0           n/a         n/a
both resets, shift      own    3000        0           n/a         n/a
======================  =====  ==========  ==========  ==========  ==========

The reset delays in ``func`` only give the first synchronizer flop an
arrival. The bound that counts there is a maximum delay of one period of
the reset's clock from the pin, which ignores clock latency (section 8.3).
Because ``scan_in[1]`` feeds an ``hclk`` flop first, its path in ``func`` is
a crossing bounded to 1,176 ps rather than a 470 ps budget on ``clk``.

An input budget of 470 ps means that the tile's data may reach the pin up
to 470 ps after the clock edge reaches the block's registers, and the block
uses the rest of the period. An output budget of 470 ps leaves the tile 470
ps from the pin to its capturing register, counted to the next edge at the
block's registers. The derivation is in the Naknek-SPM Specification,
section 4.4.

8.2 Hold
--------

With every minimum delay at 0 ps, the routed block meets hold at its ports
with the margins below, at FF in the functional mode, timed by the flow's
timer with the sign-off constraints (the reference of the constraint check
in section 10.3, 8 ps of hold uncertainty included).

==================  ==================  ======================================
Ports               Worst hold slack    Meaning for the tile
==================  ==================  ======================================
inputs on clk       +12.8 ps            an input may change up to 12.8 ps
                                        before the mean clock arrival
inputs on hclk      +17.1 ps            likewise
outputs on clk      +29.8 ps            the tile may ask up to 29.8 ps of hold
                                        at the pin (an output delay of -29.8
                                        ps with -min)
outputs on hclk     +47.1 ps            likewise
==================  ==================  ======================================

The block therefore keeps at least 12.8 ps of hold for the tile at its
inputs. The Liberty models read hold at the inputs up to 6.3 ps better than
the routed block at FF when the input has its driver (section 10.4). A tile
path that keeps less than 7 ps of hold slack at a block input on the models
must therefore be confirmed on the block's netlist and SPEF.

8.3 Crossings and asynchronous inputs
-------------------------------------

The tile's own timing must keep the following constraints at the block's
pins.

- ``clk`` and ``hclk`` are asynchronous. The tile declares them as
  asynchronous clock groups, or as separate clocks with no path between
  them through the block.
- ``rst_n`` and ``hresetn`` are asynchronous. Each is sampled by the first
  flop of its synchronizer, and the tile needs no hold check on them. Inside
  the block the path from each reset pin to its first flop is bounded to
  one period of its clock.
- ``scan_en`` and ``test_mode`` are held constant in every timed mode (0 in
  ``func``, 1 in ``shift``). The tile must let them settle before the first
  clock edge of a mode and must not switch them at speed.
- The only paths between ``clk`` and ``hclk`` inside the block are the
  mailbox handshake, its held payloads and the bridge's copy of the core
  reset. Each is bounded to one ``clk`` period (1,176 ps) in both
  directions, with no hold check.

9. Scan
=======

The block has eight scan chains of ``SDFH`` scan flops (x1 to x3, in RVT
and LVT). These flops have only an inverted output, and a chain inverts at
each flop. The chains are listed below.

=========  =======  =============  ===============  =========================
Chain      Flops    Lockup         Clock            Ports
=========  =======  =============  ===============  =========================
0          1,156    none           ``clk``          ``scan_in[0]``,
                                                    ``scan_out[0]``
1          1,156    one ``DLLx1``  131 ``hclk``     ``scan_in[1]``,
                    on ``hclk``    then 1,025       ``scan_out[1]``
                                   ``clk``
2, 3       1,156    none           ``clk``          ``scan_in[i]``,
                                                    ``scan_out[i]``
4 to 7     1,155    none           ``clk``          ``scan_in[i]``,
                                                    ``scan_out[i]``
=========  =======  =============  ===============  =========================

Chain 1 starts with the ``hclk`` flops and passes to the ``clk`` flops
through a lockup latch clocked by ``hclk``, which covers the skew between
the two trees. During shift both clocks are pulsed together, in phase, as
the shift constraints time them. Shift runs at 100 MHz
(10 ns on both clocks). The levels of the test pins in each mode are listed
below.

=========================  ===========  =============  ===================
Mode                       ``scan_en``  ``test_mode``  Timed by sign-off
=========================  ===========  =============  ===================
functional (``func``)      0            0              SS, TT and FF
shift (``shift``)          1            1              SS, TT and FF
capture                    0            1              not timed
=========================  ===========  =============  ===================

The shift mode times the chains at 100 MHz, the functional ports with their
functional budgets, and the scan and reset pins with 3 ns for the tester. No
capture mode is defined or timed, and at-speed capture between ``clk`` and
``hclk`` is not covered. The chain list of the routed block, one line for
each element, is written as ``scan_chains.txt`` in the layout build folder,
and its format is given in the Naknek-SPM Floorplan, section 8.

10. Views
=========

10.1 Files
----------

``make views`` builds the hand-off views from the final database into
``build/views`` and checks each of them. Within ``make signoff`` it takes
the parasitics that the sign-off run extracted, and the models, the SDC
and their checks are timed with them. Run alone, it takes the router's own
extraction, which reads about 8% more wire capacitance. The files are
listed below. ``MANIFEST`` in the same folder gives the SHA-256 of each.

==================================  ==========================================
File                                Content
==================================  ==========================================
``naknek_spm.gds``                  layout with the cells and SRAMs merged
``naknek_spm.v``                    routed netlist
``naknek_spm.spef``                 parasitics of the routed block from the
                                    sign-off extraction (the kit's RC rules),
                                    which sign-off uses at every corner
``naknek_spm.lef``                  abstract (section 10.2)
``naknek_spm.MODE.CORNER.sdc``      constraints of ``func`` or ``shift`` at
                                    SS, TT or FF, for the netlist and SPEF
                                    (section 10.3)
``naknek_spm_MODE_CORNER.lib``      Liberty timing model of one mode at one
                                    corner (section 10.4)
``naknek_spm_MODE_CORNER``          port budgets for one instance of that
``.budgets.sdc``                    model, counted from its clock pins
``reports/pins.txt``                pin edges, layers and windows (section 3)
``reports/insertion_*.rpt``         insertion delay of each clock (section 6)
``reports/spef_source.txt``         the extraction that the views were built
                                    from
==================================  ==========================================

10.2 Abstract
-------------

The abstract is written from the routed database by the flow's own script,
not by a generic abstract writer, and is 216,606 bytes (the generic one was
58 MB). It carries every signal pin with its exact shape, VDD and VSS as
pins on their 33 M9 straps each, and obstructions that cover M1 to M6 over
the whole die apart from a window around each pin. Each window is the pin
grown by one spacing across it and one pitch along the routing direction,
so that the tile router can reach the pin end on. M7 is obstructed apart
from the reserved stripes (section 4), and M8 and V8 are obstructed over
the block's own straps and via arrays. Every obstruction carries the
layer's minimum width as its design-rule width, so that the tile router
does not apply wide-metal spacing to it.

The abstract check fails when a port has no pin or a pin differs from the
database in layer or shape, when VDD or VSS has no M9 shape, when M1 to M6
cover less than 99% of the die outside the pin windows, when an
obstruction overlaps a pin on its own layer, when any M7 shape lies over a
reserved stripe, or when the file exceeds 1 MB. A separate session reads
the technology LEF and the abstract alone and fails on any warning. Each
rule is shown failing on a damaged copy in every ``make views`` run, and
the fully blocked abstract of the generic writer fails the stripe rule.

A smoke test places two copies of the abstract in a small tile, 2.118 um
apart in R0, and again as R0 beside MY with the second M5 track pattern.
It routes 18 nets on M2 to M7 to pins on every pin edge of both copies,
between the copies, and over each copy on the first and last track of a
stripe, and it counts the free tracks of every stripe from the abstract.
Both tiles route with no violation and no open net, and every stripe keeps
its 8 tracks. The MY tile without the second pattern fails with 18 open
nets, and the fully blocked abstract fails because the nets over the copies
detour round them and no stripe is free. The test has no supply
connections and no standard cells.

10.3 Constraints
----------------

The delivered SDC of each mode and corner is written by the timer from the
routed block with the mode's sign-off constraints loaded. The sign-off
constraints compute each port budget's reference point from the clock tree
when they are read. The written file holds the result, with each port delay
as a number, with the register clock pin nearest the mean arrival as its
``-reference_pin``, and every exception as explicit ports, clocks and pins.
The reference pin differs between corners, which is why each corner has a
file of its own. Sign-off also times each corner alone.

The constraint check reads each file at SS, TT and FF in a clean session with
the kit's Liberty, the SRAM's Liberty, the delivered netlist and the SPEF
only, and fails on any warning or error while reading, on any finding of
the timer's setup check (a port without a delay, an unclocked register, an
unconstrained endpoint), and on any path group whose worst setup or hold
slack differs by more than 0.5 ps from the sign-off constraints read in the
same way. On release 1.0 every group matched exactly. A copy with a
misspelled port and a copy without one output delay each fail it. Four
inputs that the block does not read (section 3) time nothing and are
listed by the check.

10.4 Timing models
------------------

Each model is written by the timer from the routed block and its SPEF, at
one corner and in one session, because with several corners loaded the
fast model takes the slow clock-to-output delays. The constraints it is
written from are the mode's, without the input driver, which would
otherwise be counted into every arc. Each model holds setup and hold arcs
on every input, rising-edge clock-to-output arcs on every output,
minimum pulse width and period on both clocks, the range of insertion
delay as minimum and maximum clock-tree path arcs, and the pin
capacitances. The clock-tree path arcs are for reference only, since the
other arcs already count from the clock pin. ``scan_en`` and ``test_mode``
carry only a capacitance, because each mode holds them constant, and so do
the four inputs that the block does not read. In ``func`` the reset inputs
have setup arcs only, and in ``shift`` ``rst_n`` has arcs to both clocks.
The model writer leaves out exceptions that name ``-through`` or ``-to``.
Those are the clock-to-clock bounds of ``func``, which the budgets files
restate for the tile, and the hold exceptions of ``shift`` on D pins of the
other clock's flops, which may leave a model with hold arcs that the block
does not check. No port slack moved by more than the tolerance below.

The setup and hold arcs include the block's 5% derates, and the
clock-to-output arcs do not. The budgets file of each model therefore keeps
the global derates, which then act on those arcs alone. A tile that
applies its own derate to the model must leave the setup and hold arcs out.

The model check times one instance of a model in a wrapper under its
budgets file and compares every port bit's setup and hold slack with the
routed block's own at the same corner, at SS, TT and FF. The results on
release 1.0 are listed below.

=====  ======  ===============  ===========  ==========  ==================
Mode   Corner  Port drivers     Tolerance    Worst       Worst bit
                                             difference
=====  ======  ===============  ===========  ==========  ==================
func   SS      none             3 ps         -1.06 ps    ``core3_rsp_rdata``
func   TT      none             3 ps         -0.63 ps    ``core1_rsp_rdata``
func   FF      none             3 ps         -0.47 ps    ``core1_rsp_rdata``
shift  SS      none             3 ps         -1.06 ps    ``core3_rsp_rdata``
shift  TT      none             3 ps         -0.63 ps    ``core1_rsp_rdata``
shift  FF      none             3 ps         -0.46 ps    ``core1_rsp_rdata``
func   SS      BUFx4 on inputs  12 ps        -10.19 ps   ``fill_line[6]``
func   TT      BUFx4 on inputs  12 ps        -8.54 ps    ``fill_line[6]``
func   FF      BUFx4 on inputs  12 ps        -6.44 ps    ``fill_line[6]``
=====  ======  ===============  ===========  ==========  ==================

Without drivers the model equals the block within about 1 ps. With the
block's ``BUFx4_ASAP7_75t_R`` on every data input, the model's lumped pin
capacitance makes the driver slower than it is into the routed port net. On
the longest port nets (``fill_line``, and some bits of ``core0_req_addr`` and
``core3_req_addr``) the model then reads setup up to 10.2 ps worse and hold
up to 9.6 ps better at SS, and 6.4 and 6.3 ps at FF. On every other port the
difference stays within about 1 ps. ``rst_n`` and ``hresetn`` in ``func``,
and the setup of ``scan_in[1]``, whose chain starts in the ``hclk`` domain,
are bounded by maximum delays that ignore clock latency, which arcs from the
clock pin cannot express. The check does not compare them, and it lists the
block's and the model's slacks of ``rst_n`` and ``hresetn``. A model with one
output's clock-to-output tables scaled by 1.2 fails the check.

10.5 What rests on the SRAM view
--------------------------------

The kit's ``fakeram_256x64`` has a typical view only. Every corner's timing
uses it with a derate of 10% on its own delays, and the block's internal
setup and hold through the SRAMs, its power and its IR drop are estimates.
Because each port is registered inside the block, no model arc at a port
passes through an SRAM, and the port figures of sections 8 and 10 do not rest
on that view.

11. Flow Hand-off
=================

The flow that built the block is part of the delivery, so that the tile
team can rebuild it or reuse its set-up. Its deliverables are listed below
with the place where each is kept or built and the run that last measured
it. Build folders are under ``build/`` of a checkout, and every one is
rebuilt by ``make signoff``.

==========================  ==================================  ======================
Deliverable                 Kept in, built into                 Measured on
==========================  ==================================  ======================
technology set-up script    ``flow/tech_setup.tcl``, run by     not a measurement
                            ``make tech`` into
                            ``build/tech/platform.tcl``
don't-use lists             ``build/tech/dont_use.txt``         not a measurement
                            (placement and repair) and
                            ``synth_dont_use.txt``
clock tree cells            ``build/tech/cts.txt``              not a measurement
hold fixing cells           ``build/tech/hold.txt``             not a measurement
tie cells                   ``build/tech/tie.txt``              not a measurement
fill and decap cells        ``build/tech/fill.txt``             not a measurement
SLVT cells, scan map        ``build/tech/slvt.txt`` and         not a measurement
                            ``scan_map.txt``
per-layer RC table          ``flow/layer_rc.tcl``               fitted on ``full3``,
                                                                fit measured on
                                                                each sign-off run
RC fit reports              ``build/pnr/reports/``              release 1.0
                            ``rc_fit_routed.txt`` and
                            ``rc_fit_groute.txt``
                            (``make rc-fit``)
slack correlation report    ``build/pnr/reports/``              release 1.0
                            ``correlation.txt``
                            (``make correlate``)
margin table                stage margins with their reasons    release 1.0
                            in ``flow/pnr_setup.tcl``, and
                            the table that
                            ``make correlate`` prints
==========================  ==================================  ======================

The set-up script restricts the kit for this block. It reserves the M7
stripes (section 4), keeps M8 and M9 for the supply, bars the cells that
the flow must not use, and caps SLVT at 35% of the cells. The RC table
holds effective values for estimates before detailed routing, fitted to
the sign-off extraction against each net's global-route length. The
correlation report holds the two flow results of the specification: at
least 90% of the 1,000 worst sign-off endpoints within 30 ps of their
global-route slack, and the two worst slacks within 20 ps. The margin table
gives, for each stage, its setup or hold margin, the slack that its 1,000
worst endpoints lost by sign-off, and whether the margin covered it. The
figures of release 1.0 are in its run record in runs/.

12. Release 1.1
===============

Release 1.1 is revision 2 of the block (Naknek-SPM Specification, section
8), made as ECO 1 on the routed block of release 1.0. It adds the
``PARK_COUNT`` register and the ID version 2, and changes nothing at the
block's edge: ports, pin shapes, the outline, the M7 reservation and the
supply pins are those of release 1.0, and its LEF abstract is the same file.
Every start cell keeps its place, so the tile's placement, keep-out, grid
alignment and routing over the block stay as sections 2 to 5 give them.

The figures that change are listed below, from the ECO's sign-off in run
``release-1.1`` against release 1.0. All others in this document hold for
both releases within the precision they are given to.

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
flops in chains 0, 1 and 2      1,156 each      1,163, 1,162 and
                                                1,163
setup slack, ``func`` SS        +63.4 ps        +63.5 ps
hold slack, FF                  +13.4 ps        +13.2 ps
port register skew              17.5 ps         17.4 ps
power, workload at TT           74.63 mW        74.65 mW
static IR drop, VSS             1.02%           1.02%
standard-cell area              8,840.6 um2     8,863.5 um2
==============================  ==============  ==============

Chain 1 in release 1.1 holds 131 ``hclk`` flops, the lockup latch and
1,031 ``clk`` flops. The timing models, the portable SDC and the pin table
of release 1.1 are built and checked as in section 10, from its own layout
and sign-off extraction.

13. Release 1.2
===============

Release 1.2 is release 1.1 after ECO 2, which recovers power and area on
the routed block without a change of function: 1,409 hold buffers that the
extracted layout does not need are removed, 5,369 cells go one size down and
3,382 LVT cells go to RVT. The function, the ports, pin shapes, outline, M7
reservation, supply pins, clock tree and scan order are those of release
1.1, every remaining cell keeps its place, and the LEF abstract is release
1.0's file. The Interface Datasheet of release 1.2 states the erratum of
revisions 1 and 2 on an OPEN that races the close of a tag (Interface
Datasheet, section 8.3); the block itself is unchanged.

The figures that change are listed below, from the sign-off of ECO 2 against
release 1.1's (run record ECO 2: Power and Area Recovery, section 4). All
others in this document hold for all three releases within the precision
they are given to.

==============================  ==============  ==============
Figure                          Release 1.1     Release 1.2
==============================  ==============  ==============
setup slack, ``func`` SS        +63.5 ps        +28.1 ps
hold slack, FF                  +13.2 ps        +8.7 ps
port register skew              17.4 ps         18.4 ps
power, workload at TT           74.65 mW        74.51 mW
standard-cell area              8,863.5 um2     8,682.6 um2
hold buffers                    3,890           2,481
==============================  ==============  ==============

The hold slack at FF is met but smaller: a tile that times the block flat
keeps 8.7 ps of hold inside it rather than 13.2 ps. The timing models, the
portable SDC and the pin table of release 1.2 are built and checked as in
section 10, from its own layout and sign-off extraction.

14. Fast Grade
==============

The fast grade, configuration ``naknek_spm_fast``, is the revision 2 block
(the function of releases 1.1 and 1.2) implemented again for a ``clk`` of
1.0 ns, 1.0 GHz at SS (Naknek-SPM Specification, section 9). A tile can
place either grade in the same site: the outline, the pins with their
shapes, layers and order, the M7 reservation stripes and the supply pins
are release 1.0's, and the fast grade's abstract pins are checked equal to
release 1.0's (``make fast-check-abstract-pins``). Everything in sections 2
to 5 and 7 to 11 holds for it, with the changes below. Its views are built
and checked as in section 10, into build/fast/views.

The figures that change for the tile are listed below, from the release
run ``release-1.3`` against release 1.2.

================================  ==================  ==================
Figure                            Release 1.2         Fast grade
================================  ==================  ==================
``clk`` period                    1.176 ns            1.0 ns
block's side of a core port       671 ps              495 ps
block's side of a fill or         551 ps              375 ps
write-back port
``clk`` insertion at SS, mean     245.5 ps            235.5 ps
worst hold slack at FF            +8.7 ps             +11.1 ps
scan chains                       1,155 to 1,163      8 of 1,158
power, workload at TT             74.51 mW            87.62 mW
supply current on each rail       106 mA              125 mA
static drop, VDD and VSS          0.79%, 1.02%        0.92%, 1.20%
================================  ==================  ==================

The port delays stay in picoseconds (section 8.1). The budgets in the
delivered SDC and in the budgets files of the models follow from the 1.0 ns
period, and ``scan_in[1]`` in ``func`` is bounded to 1,000 ps. The
``hclk`` figures and the shift mode are unchanged.

14.1 Supply
-----------

The SRAM load of one block at full activity rises from 28.8 to 33.9 mW
(2.12 mW an SRAM), and the cells' power rises with the clock and the LVT
share. The supply current of each rail is the block's power on the workload
at TT, with each SRAM's full-activity figure added, over the 0.7 V nominal
supply: 125 mA for the fast grade against 106 mA for release 1.2.
The static drop that sign-off measured inside the block, from the tile's
bump pattern of section 5 to its cells, was 0.92% on VDD and 1.20% on VSS (6.5 and 8.4 mV), at the workload's power
with 4.95 mW for each SRAM (2.83 mW from the SRAM's Liberty and the
specification's 2.12 mW added). A tile whose
grid was checked with the base grade's current must check it again with
this current, and its own drop adds to the block's, so that the two must
stay within the tile's share of the supply budget together.

14.2 Clocks and timing models
-----------------------------

The tile balances the clock of its registers that exchange data with the
block to the block's clock pin plus the mean insertion, as in section 6.
The fast grade's insertion is listed below, in ps, measured in the same
way.

==========  ======  ======  ======  ======  ======
Corner      Clock   Min     Mean    Max     Skew
==========  ======  ======  ======  ======  ======
SS          clk     225.0   235.5   244.7   19.6
SS          hclk    109.9   113.7   116.2   6.3
TT          clk     165.4   175.7   185.5   20.1
TT          hclk    80.7    84.8    88.1    7.4
FF          clk     132.2   142.3   152.9   20.7
FF          hclk    64.7    68.8    72.5    7.8
==========  ======  ======  ======  ======  ======

The timing models of both modes at SS, TT and FF, their budgets files and
the portable SDC of each corner are written from the fast grade's own
layout, extraction and constraints, and the checks of section 10 pass on
them. A tile times either grade with the same pins and the views of that
grade, and must not mix the two grades' models.

15. 16 KB Derivative
====================

The derivative ``naknek_spm_16k`` is the scratchpad with 16 KB, 256 lines
in sixteen ``fakeram7_128x64`` macros (Naknek-SPM Specification, section
10). Its function is the 32 KB block's at 256 lines (Naknek-SPM Interface
Datasheet, section 12), and its clocks, port delays, scan chains, layers
and supply rules are those of sections 4 to 9. It has its own outline, pins
and views, all named ``naknek_spm_16k``, so both blocks can stand in one
chip library, but it is not a drop-in for the 32 KB site. Its views are
built and checked as in section 10, into build/16k/views, by ``make
16k-views``.

15.1 Footprint and placement
----------------------------

The derivative's footprint and the figures that a tile places it by are
listed below, against the 32 KB block.

================================  ===================  ===================
Figure                            32 KB block          Derivative
================================  ===================  ===================
die                               240.570 x 160.380    192.186 x 128.520
                                  um                   um
reserved M7 stripes over the      154                  122
block
first stripe from the left edge   2.688 um             2.688 um
(R0)
R0 copies side by side: pitch,    242.688 um, 2.118    195.072 um, 2.886
gap                               um                   um
MY beside R0: gap                 2.412 um             3.180 um
bump sites (VDD, VSS)             27, 27               18, 17
================================  ===================  ===================

The orientations of section 2.1 hold. The die width matches the 32 KB
block's modulo 0.192 um, so an MY copy needs the same second M5 track
pattern (offset 0.036 um, pitch 0.048 um) over its pin edges as the 32 KB
block (section 2.3), and its stripes then lie on the tile's M7 tracks. The
side-by-side figures are those of the tile check, which keeps at least
2.0 um between copies.

15.2 Pins
---------

The pins keep the sides, layers and shapes of section 3, and are placed
from the derivative's own netlist. The windows below give the span of pin
centres along the edge from the routed block of run ``16k-6`` (``make
16k-pin-report``), with x from the west edge and y from the south edge in
R0.

======================  ======  =======  ======  ======  ===================
Ports                   In      Out      Edge    Layers  Window (um)
======================  ======  =======  ======  ======  ===================
``core0_*``             86      67       south   M5      x 31.404 to 45.996
``core1_*``             86      67       south   M5      x 70.188 to 93.036
``core2_*``             86      67       south   M5      x 105.516 to 139.596
``core3_*``             86      67       south   M5      x 146.220 to 160.812
``clk``, ``rst_n``      2       0        south   M5      x 94.188 to 98.028
``fill_*``              145     1        west    M4, M6  y 42.924 to 100.624
``wb_*``                1       140      west    M4, M6  y 35.728 to 57.360
AHB-Lite (``h*`` bus)   52      34       north   M5      x 2.124 to 94.092
``hclk``                1       0        north   M5      x 89.868
``hresetn``             1       0        north   M5      x 89.580
``scan_in[i]``,         8       8        north   M5      x 2.028 to 189.996
``scan_out[i]``
``scan_en``,            2       0        north   M5      x 94.188 to 95.724
``test_mode``
======================  ======  =======  ======  ======  ===================

The core ports each have one address bit fewer (``coreN_req_addr[10:0]``),
and ``fill_line`` and ``wb_line`` are 8 bits wide. The AHB-Lite window
includes the four inputs that the block does not read, which the pin placer
put apart from their group at its west end. The full table is
``build/16k/views/reports/pins.txt``.

15.3 Supply
-----------

The supply pins, straps and bump pattern are those of section 5, on the
smaller die, and the M5 straps stand at twice the density (Naknek-SPM
Specification, section 10.6). The figures below are from the sign-off run
``16k-final`` at TT, with the specification's 1.8 mW at full activity added to
each SRAM, over the 0.7 V nominal supply.

================================  ===================  ===================
Figure                            Release 1.2          Derivative
================================  ===================  ===================
power, workload at TT             74.51 mW             74.68 mW
supply current on each rail       106 mA               107 mA
static drop, VDD and VSS          0.79%, 1.02%         1.02%, 1.37%
================================  ===================  ===================

The SRAMs keep the 32 KB block's power tables, so the block draws about
the same current from a third less area, and the drop inside the block
rises a little. The tile's own drop comes on top, and the two together
must stay within the tile's share of the supply budget.

15.4 Clocks and timing models
-----------------------------

The tile balances its registers that exchange data with the block to the
block's clock pin plus the mean insertion, as in section 6. The
derivative's insertion is listed below, in ps, in mode ``func``.

==========  ======  ======  ======  ======  ======
Corner      Clock   Min     Mean    Max     Skew
==========  ======  ======  ======  ======  ======
SS          clk     214.1   227.6   248.6   34.5
SS          hclk    110.6   112.7   115.7   5.0
TT          clk     157.7   167.7   184.0   26.3
TT          hclk    81.0    83.5    88.1    7.1
FF          clk     124.3   134.1   148.3   24.0
FF          hclk    63.9    67.0    72.5    8.6
==========  ======  ======  ======  ======  ======

The timing models of both modes at SS, TT and FF, their budgets files and
the portable SDC of each corner are written from the derivative's own
layout, extraction and constraints. The model, SDC and abstract checks of
section 10 pass on them, but the tile check of section 10.2 does not
(section 15.5).

15.5 Routing over the derivative
--------------------------------

The derivative's reserved M7 stripes are those of the 32 KB block: eight
free tracks every 1.536 um, at the same offsets from the block's west
edge. In the tile check's tile the global router, with its default cells
of 0.57 um, takes a lone net on a stripe's outer track round the copy when the cell
column that holds the net holds only two or three of that stripe's tracks
and the copies stand 9.984 to 10.560 um from the tile's north and south
edges. With the router's first routes kept (OpenROAD's
``global_route -allow_congestion -congestion_iterations 0``), the same
nets stay on their tracks with no violations, in R0 and beside a mirrored
copy. The tracks are therefore usable, and the fault lies in how the
global router spends its rounds over the narrow free columns.

A tile that routes nets over the derivative should check the length of
each such net after global routing. Where one goes round the block, its
cell column holds only a few of the stripe's tracks: move the net to an
inner track of the same stripe, whose column holds more of the stripe. In
the tile check's tile, the two nets that go round from track 7 stay on
their tracks when moved to track 3 or 4. The 32 KB
block passed the same tile at every margin tried; its copy is wider, so the
way round it is longer.

On the derivative's routed layout, too, the block's nearest M7 metal lies
0.096 um from every stripe, so the track beside each outer track is free.
The abstract does not offer it, because the floorplan does not reserve it.
A copy of the abstract with that guard track opened kept the two nets on
their tracks at every tile margin, but sent another net round in R0 at 12
of 39 positions (run record 16 KB Derivative: Trial, Freeze and Closure,
section 4.3), so a wider opening does not remove the fault.

16. Revision 4 (Releases 1.5 and 1.6)
=====================================

Release 1.6 holds revision 4 of the RTL in all three configurations:
``naknek_spm-rev4`` (the 32 KB block), ``naknek_spm_fast-rev4`` (the fast
grade) and ``naknek_spm_16k-rev4`` (the derivative). The ports and their
clocks, resets, budgets, layers and scan chains are those of the earlier
releases of each configuration. Revision 4 changes what the block does at
three interfaces, each stated in the Naknek-SPM Interface Datasheet: the
first AHB-Lite transfer after ``hresetn`` is taken and held with wait
states (section 10.2), a FLUSH sends four beats in six cycles while
``wb_ready`` is high (section 7), and an aged core outranks a fill beat
from its seventh cycle (section 9). Its views are built and checked as in
section 10, into build/rev4/CONFIGURATION/views, by ``make rev4-views``,
``make rev4-fast-views`` and ``make rev4-16k-views``.

16.1 The 32 KB site
-------------------

Both configurations of the 32 KB site have release 1.0's outline, signal
pins, M7 reservation stripes and supply pins, so a tile built for release
1.0 takes either of them in the same site. ``make check-site-pins`` holds
each abstract's 1,013 signal pins to release 1.0's pin table, shape and
layer, and ``make rev4-fast-check-abstract-pins`` finds all 1,015 pins of
the two abstracts equal, the supply pins included. The 32 KB block of
release 1.5 had its pins placed from its own netlist, and 860 of them lay
elsewhere, so a tile must use release 1.6 in that site.

16.2 Figures
------------

The figures that change for the tile are listed below, from run
``release-1.6``. The derivative's layout is release 1.5's and was rebuilt
unchanged.

================================  ===============  ===============  ===============
Figure                            32 KB block      Fast grade       Derivative
================================  ===============  ===============  ===============
``clk`` period                    1.176 ns         1.0 ns           1.176 ns
setup slack, ``func`` SS          +61.0 ps         +32.4 ps         +59.4 ps
worst hold slack at FF            +13.3 ps         +14.1 ps         +15.3 ps
port register skew                20.1 ps          13.1 ps          12.6 ps
flops in each scan chain          1,211 to 1,212   1,211 to 1,212   1,000 to 1,001
power, workload at TT             76.09 mW         88.77 mW         76.23 mW
supply current on each rail       109 mA           127 mA           109 mA
static drop, VDD and VSS          0.79%, 1.02%     0.92%, 1.20%     1.03%, 1.37%
standard-cell area                9,235.4 um2      9,346.7 um2      7,755.1 um2
================================  ===============  ===============  ===============

The supply current is the workload power over the 0.7 V nominal supply,
reckoned as in sections 14.1 and 15.3. The
tile's own drop adds to the block's, and the two together must stay within
the tile's share of the supply budget.

16.3 Clocks and timing models
-----------------------------

The tile balances its registers that exchange data with the block to the
block's clock pin plus the mean insertion, as in section 6. The insertion
of revision 4 is listed below, in ps, in mode ``func``, measured as in
section 14.2.

==========  ======  ===============  ===============  ===============
Corner      Clock   32 KB block      Fast grade       Derivative
                    mean, skew       mean, skew       mean, skew
==========  ======  ===============  ===============  ===============
SS          clk     272.5, 32.4      246.7, 20.0      267.5, 26.3
SS          hclk    150.5, 6.5       114.1, 5.2       110.1, 3.7
TT          clk     201.4, 25.2      184.5, 17.8      198.7, 20.3
TT          hclk    110.4, 5.8       84.2, 4.3        82.5, 5.3
FF          clk     161.6, 24.1      149.6, 16.9      159.8, 21.4
FF          hclk    87.5, 5.7        67.2, 6.1        67.0, 6.1
==========  ======  ===============  ===============  ===============

The timing models, budgets files and portable SDC of each configuration are
written from its own layout, extraction and constraints. A tile times each
configuration with the views of that configuration and must not mix them.

16.4 Derivative pins
--------------------

The derivative's pins are placed from its revision 4 netlist, so they keep
the sides, layers and shapes of section 15.2 but not its positions. A tile
built for release 1.4's derivative must route its nets to the windows
below, with x from the west edge and y from the south edge in R0 (``make
rev4-16k-pin-report``).

======================  ======  =======  ======  ======  ===================
Ports                   In      Out      Edge    Layers  Window (um)
======================  ======  =======  ======  ======  ===================
``core0_*``             86      67       south   M5      x 31.404 to 45.996
``core1_*``             86      67       south   M5      x 70.668 to 93.036
``core2_*``             86      67       south   M5      x 107.436 to 141.324
``core3_*``             86      67       south   M5      x 146.220 to 160.812
``clk``, ``rst_n``      2       0        south   M5      x 97.932 to 98.028
``fill_*``              145     1        west    M4, M6  y 41.232 to 80.940
``wb_*``                1       140      west    M4, M6  y 36.300 to 74.988
AHB-Lite (``h*`` bus)   52      34       north   M5      x 2.124 to 94.092
``hclk``                1       0        north   M5      x 93.132
``hresetn``             1       0        north   M5      x 89.868
``scan_in[i]``,         8       8        north   M5      x 2.028 to 189.996
``scan_out[i]``
``scan_en``,            2       0        north   M5      x 94.188 to 102.060
``test_mode``
======================  ======  =======  ======  ======  ===================

16.5 Flow hand-off
------------------

The layouts of the 32 KB site read the settings, RC tables and stage
margins of revision 4 (rev4/settings_base.tcl, rev4/settings_fast.tcl,
rev4/layer_rc_base.tcl and rev4/layer_rc_fast.tcl) in place of those of
section 11. The RC tables were fitted to the sign-off extraction of each
configuration's release 1.5 layout with each net's error weighted by the
square root of its capacitance, and each margin's reason gives the loss
that it covers. On run ``release-1.6`` both flow results held on all three
configurations (the derivative's as in release 1.5).

17. Open Items
==============

The following points are known and left open. Each is stated where it
matters above.

- The abstract has been routed only in the smoke test of two copies with 18
  nets, without supply connections, standard cells or a tile-level DRC. The
  0.096 um between the block's M7 metal and a stripe was measured once on
  the routed block and is not part of the abstract check.
- An MY copy needs a second M5 track pattern in the tile (section 2.3),
  whose cost in routing capacity has not been measured.
- The models read the longest input port nets up to 10.2 ps apart from the
  routed block when a driver is attached (section 10.4). The reset inputs in
  ``func`` and the setup of ``scan_in[1]`` are not compared.
- The SPEF is one extraction used at every corner, as sign-off uses it. No
  separate minimum and maximum RC extraction is delivered. The flow's timer
  reads the block with it a few ps apart from the sign-off command.
- No capture mode is defined or timed (section 9).
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical
  view and are estimates (section 10.5).
- The views are rebuilt by ``make views`` and are not kept in the
  repository.
- The derivative's tile check fails: in its fixed tile, two of the four
  nets over the copies' reserved M7 stripes are routed around a copy. The
  same tracks route straight at 9 of 13 tile margins above and below the
  copies, and with the global router's first routes kept (section 15.5).
  The advice of section 15.5 to move such a net to an inner track was
  tried only on the two nets of the tile check's tile.
- The derivative's pins, supply and timing models were checked as for the
  32 KB block, and its abstract was routed only in that tile check.
- The derivative's pins moved from release 1.4's to those of section 16.4,
  and no check compares them with an earlier release.
