.. ==========================================================================
.. spec.rst
.. Naknek-SPM block specification
.. ==========================================================================

==========================
Naknek-SPM Specification
==========================

1. Design
=========

Naknek-SPM is the shared scratchpad of one processing tile of a CXL memory
expander. Four RV32 near-memory cores load and store through it, a gather
engine fills it by DMA with beats that arrive out of order, and the host
streams regions back out at thread handoff. The block is placed sixteen times
on the die, and is implemented flat as one level, ``naknek_spm``, on the
ASAP7 kit.

The block holds 32 KB in sixteen banks of 256 words of 64 bits, each one
``fakeram_256x64`` macro. Words are interleaved across the banks, so four
cores that touch different banks are served in the same cycle, together with
one fill beat. Ports, registers and every externally visible rule are given in
the Naknek-SPM Interface Datasheet. This document gives the structure, the
clocking, the budgets and the sizes behind them.

2. Units
========

The RTL has one module per file. The units are listed below in the order of
the data flow.

=====================  =========  ============================================
Unit                   Instances  Contents
=====================  =========  ============================================
``spm_core_port``      4          request skid buffer and register, park and
                                  replay, error response, response buffer
``spm_bank_arbiter``   16         six-way select (four cores, fill, FLUSH),
                                  write buffer with merge and forwarding,
                                  SRAM pin drive
``spm_sram``           16         wrapper of ``fakeram_256x64``
``spm_return_path``    1          bank read data to the ports and the FLUSH
                                  engine
``spm_line_state``     1          valid, pending and four arrival bits for
                                  each of 512 lines, four read ports
``spm_fill_tracker``   1          ``NUM_TAGS`` tags, beat intake and checks,
                                  line and tag completion, error log
``spm_region_engine``  1          FLUSH and VALIDATE
``spm_regs``           1          register file in the ``clk`` domain
``spm_mailbox``        1          four-phase crossing of register accesses
``spm_ahb_bridge``     1          AHB-Lite slave in the ``hclk`` domain
``spm_clock_gate``     several    wrapper of the kit's integrated clock gate
``spm_sync``           several    two-flop synchronizer
``spm_reset_sync``     2          reset synchronizer with test bypass
=====================  =========  ============================================

3. Clocks and Resets
====================

3.1 Clocks
----------

The block has two functional clocks and one test mode. The clocks in each
mode are listed below.

=======  ======  ==========  ==============  =================================
Clock    Mode    Period      Uncertainty     Domain
=======  ======  ==========  ==============  =================================
clk      func    1.176 ns    35 ps setup,    datapath, line state, tags,
                             8 ps hold       region engine, register file
hclk     func    2.5 ns      75 ps setup,    AHB-Lite bridge and the fabric
                             8 ps hold       half of the mailbox
clk      shift   10 ns       as in func      every ``clk`` flop
hclk     shift   10 ns       as in func      every ``hclk`` flop
=======  ======  ==========  ==============  =================================

The two clocks are asynchronous. The only crossings are the mailbox's request
and acknowledge levels, each through a two-flop synchronizer, the bridge's
copy of the core reset, and the held payloads, which are read only while the
handshake keeps them stable. The constraints bound each crossing with a
maximum delay of one ``clk`` period (1.176 ns) in both directions and no
hold check.

3.2 Clock gating
----------------

Every register group with a common enable sits behind an integrated clock
gate, instantiated through ``spm_clock_gate`` or inferred by synthesis. The
test enable of an instantiated gate is driven by ``scan_en`` or
``test_mode``. An inferred gate's test enable is driven by ``scan_en`` alone,
so that in capture it keeps the enable that the RTL gives its registers.
Every gate is open while a chain shifts.

3.3 Resets
----------

Both resets are sampled as data by two flops, so every flop of the design can
be a scan flop (the kit has no scan flop with an asynchronous reset). Every
register has a synchronous reset or none. With ``test_mode`` high the
internal resets follow the pins directly. The behaviour and minimum lengths
are in the Interface Datasheet, section 10.

4. Pipeline and Timing Budget
=============================

4.1 Load pipeline
-----------------

A load to a valid line without a bank conflict moves through the stages below.
Edges are counted from the request handshake.

====  =========================================================================
Edge  Stage
====  =========================================================================
0     request handshake, request register loaded
1     arbitration, line-state lookup and SRAM address in one cycle, sampled
      by the SRAM
2     SRAM read data, merged with the write buffer's bytes, in the return
      register
3     response register loaded, ``rsp_valid`` high
4     response taken by the core
====  =========================================================================

The load latency is therefore four cycles against the limit of five. The
spare cycle is kept for a return-path stage if the routed timing needs it.

4.2 Arbitration cycle
---------------------

The arbitration cycle cannot be split, because a core must see a bank
conflict and the line state within the latency limit. Its budget at the slow
corner is derived below.

==================================================  ==========
Item                                                ps
==================================================  ==========
clock period                                        1176
setup uncertainty                                   -35
SRAM address setup, 50 ps with a 10% derate         -55
OCV on the launch path, 5% of about 700 ps           -35
available for clock-to-output, decode, select,      1051
line-state lookup and wire
==================================================  ==========

The lookup of a 512-entry bitmap is a nine-level multiplexer tree, and the
six-way select with a precomputed round-robin pointer is three to four levels,
so the logic depth fits with room for the wires across the spine to the bank
channels.

4.3 Return path
---------------

The SRAM's clock-to-output is 218 ps in its typical view, taken with a 10%
derate because no slow view exists (240 ps). The sixteen-way select into each
port's return register, the write-buffer merge and the wire from the farthest
bank (about 150 um) then have about 850 ps.

4.4 Port budgets
----------------

Every input is registered at the port, and every output is driven from a
register. The budgets below follow from the specification's port delays.

==============  ============  ===========================================
Ports           Delay (ps)    Remaining for the block's side (ps)
==============  ============  ===========================================
core*           470           671 after uncertainty
fill_*, wb_*    590           551 after uncertainty
h*              1100          1325 after uncertainty, on ``hclk``
==============  ============  ===========================================

The core ports sit on the south edge and their registers in the south part
of the spine, about 50 um away, so the wire takes well under 100 ps of these
budgets.

4.5 Stage margins
-----------------

Each layout stage repairs setup at SS and hold at FF to a margin above zero,
so that the slack lost on the way to sign-off cannot turn into a failure.
The margins are held in the flow's set-up script, each with its reason on
its line. The table below gives them with the reason and with the largest
loss of the stage's 1,000 worst endpoints by sign-off on run ``full6``,
which the release run ``release-1.0`` gave again on the same layout.
The placement and tree margins did not cover it there, and every other
margin did.

=======  ========  ========  ==========  =========  ====================================
Check    Stage     Margin    Largest     Covered    Reason for the value
                   (ps)      loss (ps)
=======  ========  ========  ==========  =========  ====================================
setup    place     130       179.7       no         room for the tree's skew, the hold
                                                    buffers and the area trade after
                                                    global routing
setup    tree      115       156.0       no         room for the hold buffers, routing
                                                    detours and that area trade
setup    groute    30        28.6        yes        repair there trades slack for area
                                                    down to it
setup    route     5         -7.2        yes        floor for the routed ECO, whose
                                                    extraction reads about 17 ps
                                                    pessimistic
hold     tree      10        2.3         yes        tree-to-sign-off loss, 2.1 ps on
                                                    ``full4``
hold     groute    15        6.0         yes        global-route loss, 11.1 ps on
                                                    ``full4``
hold     route     10        2.1         yes        routed loss, 7.4 ps on ``full4``
=======  ========  ========  ==========  =========  ====================================

The placement and tree setup slack is spent on purpose later, by hold
repair and by the area trade that repair after global routing makes down to
its own margin. Those two stages therefore fail the margin check only when
an endpoint that met their margin fails at sign-off, and their covered
column is stated for the record. On ``full5``, whose repair after global
routing took its trade back, they covered their largest losses of 87.4 and
75.7 ps. The routed margins bound the ECO of the
routed database. The figures are renewed by ``make correlate`` on every
sign-off run (runs/, margin tables).

4.6 Wire estimates
------------------

Estimates before routing use a per-layer table of R and C, fitted to the
sign-off extraction of the routed block against each net's global-route
length on each layer. On run ``full4``, 98.1% of the 1,000 worst sign-off
endpoints had a global-route slack within 30 ps of their sign-off slack,
and the two WNS figures were 14.9 ps apart, against limits of 90% and 20 ps.

5. Sizing
=========

``NUM_TAGS`` sets the number of fill tags within the specification's range of
16 to 48. The first synthesis counted cells at 32 tags, and the value was then
set nearest the planned 50,000 instances. The counts and the chosen value are
in the synthesis sizing record in runs/.

6. Floorplan, Power and Test
============================

The outline, macro arrangement, pins, power grid, M7 reservation and bump
sites are derived in the Naknek-SPM Floorplan document. The outline was
derived from the netlist of the RTL freeze, for a starting utilization of
52% in a 3:2 die, and is fixed from then on at 240.570 x 160.380 um
(38,582.6 um2). The starting utilization must stay within 0.5 points of 52%
on that outline, or the outline needs a new freeze. Full scan uses eight
chains of nearly equal length, stitched by location after the first global
placement and put in clock-leaf order once the trees are built. The
``hclk`` flops form one segment of a chain, joined to the ``clk`` flops
through a lockup latch.

7. Verification
===============

The protocol models, the reference model and the testbench runs are
described in the Naknek-SPM Verification document and the Naknek-SPM
Protocol Models document.

8. Revision 2 (ECO 1)
=====================

8.1 Change
----------

Revision 1 is release 1.0. Revision 2 adds the ``PARK_COUNT`` register and
raises the ID register's version field from 1 to 2 (Naknek-SPM Interface
Datasheet, sections 8.2 and 8.5). Every other rule of this document and of
the datasheet belongs to both revisions.

Each core port gains one output, ``advanced``, which is its registered
``stage1_valid`` (the access in the request register left it in the previous
cycle). The register block takes it with each port's registered parked flag
and keeps, for each port, a mark that the port's access has been counted.
The new marks of a cycle are summed and added to the 16-bit saturating count.
A write to word 14 selects the written value plus that sum instead. The
count register, the four marks, the write decode with its load select, and a
read data term for word 14 are the only new logic. Read data bits 0 to 15
gain that term, and bits 8 and 9 also change for the version field.

The parked flag ``park_state`` starts the arbitration cycle (it gates
``active``, and so the bank request, the grant and the SRAM address). Its
net gains exactly one buffer input, from a buffer placed beside the flop
that drives the long wire to the register block. On the routed release that
pin costs 8.5 to 11 ps of the 50 to 78 ps of slack through the four flags,
and an unbuffered 10 fF wire would make those paths fail. The ports'
``stage1_valid`` flops are tapped the same way.

8.2 ECO plan
------------

Revision 2 is made as an ECO on release 1.0's routed database, which the
flow rebuilds unchanged. Its RTL and testbench changes are patches that the
build applies to a copy of the released sources.

1. Netlist. A delta netlist is synthesized from a description of the added
   logic alone. Its inputs are existing signals of the routed block (the
   ports' ``park_state`` and ``stage1_valid`` registers through their tap
   buffers, the mailbox's request registers, the register block's state and
   the read data register's present next-state nets). Its outputs are the
   new next-state nets of read data bits 0 to 15, to which the read data
   flops' D pins move. No start cell is removed or resized. The result is
   proved equal to the patched RTL.
2. Placement. Fill is removed and the new cells are placed, each at the mean
   place of the cells it shares nets with, while every start cell is locked.
   Fill is then laid again. Gaps that the edit left alone get the same fill
   cells under the same names.
3. Clock. Each of the 20 new flops joins the ``clk`` leaf of the nearest
   ungated ``clk`` flop, so that it shares the insertion delay of the
   registers around it. The tree's leaves drive 2 to 13 sinks, so a leaf
   takes at most three new flops, which keeps its latency, and the timing of
   its own flops, where they were.
4. Scan. The chains must stay within 11 elements of each other, so the new
   flops are shared out over the three chains that hold register block
   flops (0, 1 and 2), each to the shortest of them in turn. Each share
   forms one segment, entered after a register block flop of its chain.
   The chains grow from 1,156, 1,157 and 1,156 elements to 1,163 each.
5. Repair and route. The nets with new or moved pins lose their wires and
   are routed globally and in detail. The routed repair stage then repairs
   to the routed margins of section 4.5, holding every start cell, so that
   only the ECO's own logic is sized or buffered.

The ports' flags sit 68 to 168 um (Manhattan) from the read data flops. The
new paths from them leave registers and end at registers through the tap
buffer, a three-bit sum and a 16-bit adder, so they have a whole ``clk``
cycle. The write path from the mailbox's request registers through the
word 14 decode and the load select into the count register is a crossing
from ``hclk``, bounded like the other register writes by the 1,176 ps
maximum delay between the clocks. Both sums (count plus new marks, and
written value plus new marks) are formed at once, so the late decode only
selects between them.

8.3 Size
--------

The delta synthesizes to 190 cells (20 flops), and the ECO adds 8 tap
buffers. Repair on the routed database is allowed 25 cells, for hold on the
new scan links and for the long wires from the ports, and a new synthesis of
the delta about 10% more cells (27). The estimate is therefore 250 added
cells, and the ECO's sign-off bounds the cells added at twice that. Fill is
not counted by the sign-off check.

9. Fast Speed Grade
===================

9.1 Grade
---------

The fast grade is a second implementation of the revision 2 RTL with a
1.0 GHz core clock, built as configuration ``naknek_spm_fast``. It keeps the
base grade's outline of 240.570 x 160.380 um, its pins with their order and
sides, its layers, the M7 reservation and the supply pins, so that a tile can
place either grade in the same site. The function, ``NUM_TAGS`` (28), the
modes, the port names and the port delays are unchanged.

The figures that differ between the grades are listed below. Every other
figure of this document holds for both.

===============================  ==========================  ===================
Figure                           Base grade                  Fast grade
===============================  ==========================  ===================
configuration and limits         ``naknek_spm``,             ``naknek_spm_fast``
                                 ``naknek_spm-eco1``,
                                 ``naknek_spm-eco2``
``clk`` period, func,            1.176 ns                    1.0 ns
SS 0.63 V 100 C
SRAM power at full activity,     1.8 mW                      2.12 mW
for the drop and power checks
port register skew to the        58.8 ps                     50 ps
mean, 5% of the period
starting utilization             52%, sized at the RTL       measured on the
                                 freeze                      fixed outline
===============================  ==========================  ===================

The SRAM power is the base grade's figure scaled with the clock. The port
register skew is judged by the sign-off clocks check. The ``hclk`` period
of 2.5 ns, the shift period of 10 ns and the uncertainties of 35, 75 and
8 ps stay as in section 3.1.

9.2 Port budgets
----------------

The port delays stay in picoseconds, because the neighbours' wires and
registers do not get faster with this block. The block's side of each port
at 1.0 ns is given below.

==============  ============  ===========================================
Ports           Delay (ps)    Remaining for the block's side (ps)
==============  ============  ===========================================
core*           470           495 after uncertainty
fill_*, wb_*    590           375 after uncertainty
h*              1100          1325 after uncertainty, on ``hclk``
==============  ============  ===========================================

Most port paths start or end at a register near the pins. The longest is
``wb_ready`` into the region engine's state, whose logic took about 320 ps
of its 375 ps after the first clock tree (run record Fast Grade,
section 2).

9.3 Arbitration cycle
---------------------

The derate of 5% applies to the whole launch data path and to the clock
branches below the common point of launch and capture, late on the launch
side and early on the capture side. Those branches are about 150 ps each
and cost about 15 ps together. The SRAM's own arcs
take 10%, because its view is typical only. The arbitration cycle runs from
the request register through arbitration, the line-state lookup and the
select to the SRAM address pin. Its budget at 1.0 ns is derived below.

==================================================  ==========
Item                                                ps
==================================================  ==========
clock period                                        1000
setup uncertainty                                   -35
SRAM address setup, 50 ps with a 10% derate         -55
OCV on the clock branches, 5% of about 150 ps on    -15
each side
launch data path, derated                           895
launch data path before its 5% derate (895 / 1.05)  852
==================================================  ==========

Clock-to-output, decode, select, lookup and wire therefore have 852 ps.

9.4 Return cycle
----------------

The return cycle runs from the SRAM clock through the read data, the
sixteen-way select and the write-buffer merge into the port's return
register. Its budget at 1.0 ns is derived below.

==================================================  ==========
Item                                                ps
==================================================  ==========
clock period                                        1000
setup uncertainty                                   -35
OCV on the clock branches, 5% of about 150 ps on    -15
each side
SRAM clock-to-output, 218 ps with a 10% derate      -240
setup of the return register                        -20
select, merge and wire, derated                     690
select, merge and wire before the 5% derate         657
(690 / 1.05)
==================================================  ==========

Both cycles begin or end at the SRAM, whose pins no retiming can move. The
arbitration cycle cannot be split at all, and the return cycle only by the
return-path stage of section 9.5.

Section 4.2 charged the derate on about 700 ps of the launch path, and
sections 4.2 and 4.3 both left the clock branches out. With the rule of
section 9.3 the base grade leaves 1,020 ps for the arbitration cycle and
825 ps for the return cycle, rather than the 1,051 ps and about 850 ps
given there. The release figures come from sign-off timing with the full
derate and are not affected.

9.5 Timing closure
------------------

The levers below are used in this order, and each is judged at placement or
global routing before the next is taken.

1. Threshold voltage. The fast grade maps its logic to LVT from the first
   run. SLVT is used only on cones that still fail, within the 35% SLVT cap
   as the routed check counts it.
2. Clock structure. The worst path of releases 1.0 to 1.2 ends at the
   enable of a fill-tracker clock gate, which is clocked about 140 ps before
   its flops, and 420 of the 768 gates sit below another gate. Nested gates
   are merged or placed at the leaf level, so that an enable path gets
   nearly the whole cycle and the insertion delay falls from about 300 ps.
3. Placement of the worst cones. These run from the request register
   through the bank select into the write buffer, and from the write buffer
   back to the port's credit flag.
4. RTL, only for a path that the first three cannot close. A change makes
   revision 3, a patch on revision 2 that is reviewed as an architecture
   change and stated in the Naknek-SPM Interface Datasheet.

The fast grade uses the first two levers and also synthesizes for speed
rather than for area at the clock. Synthesis infers no gate for registers
behind a clock gate of the RTL, which keep their enable multiplexers, so the
grade has 348 gates and none below another, against 768 and 420. With
these, every path class kept slack after the tree and after routing, so
placement of particular cones and an RTL change were not needed (run record
Fast Grade: 1.0 GHz Closure, section 3).

The arbitration cycle stays one cycle in every revision. The load latency
uses 4 of its 5 cycles, and the spare cycle may carry a return-path stage
only if every load that the datasheet counts as conflict-free stays within
five cycles. This includes a load that meets its bank's write-buffer drain.
In revision 2 a core grant suppresses the idle drain, so that load keeps
four cycles.

9.6 Hold
--------

Hold is met at FF in both modes. Hold buffers at the SRAM inputs are placed
on the short branches before the select (the write-buffer row and data, and
the fill and flush rows). They must never go on the pin that the arbitration
path shares, because a buffer there delays every branch, the arbitration
path included, and costs about twice its FF delay at SS.

9.7 Stage margins
-----------------

The stages repair to margins as in section 4.5. The fast grade's values are
held in its settings file, each with its reason on its line, and are given
below with the largest loss of the stage's 1,000 worst endpoints to
sign-off on the trial run ``fast-trial``, which was built with the base
grade's margins.

=======  ========  ========  ===========  ====================================
Check    Stage     Margin    Trial loss   Reason for the value
                   (ps)      (ps)
=======  ========  ========  ===========  ====================================
setup    place     130       112.5        room for the tree, the hold cells
                                          and the repairs after it
setup    tree      115       68.7         room for the hold cells and routing
                                          detours
setup    groute    45        37.7         repair there trades slack for area
                                          down to it
setup    route     30        28.0         target of the routed repair
hold     tree      10        none         tree-to-sign-off loss
hold     groute    15        2.4          global-route loss
hold     route     10        2.7          routed loss
=======  ========  ========  ===========  ====================================

The routed margins are set from a correlation of the flow's routed
extraction with sign-off. At the end of ECO 2 the routed extraction read
setup about 20 ps under sign-off (+7.7 ps against +28.1 ps) and hold 1.3 ps
over it. On the trial it read the 1,000 worst endpoints 17 ps pessimistic
on average, but one endpoint lost 28 ps, so the routed setup margin is
30 ps rather than the base grade's 5 ps, and the global-route margin 45 ps
rather than 30 ps. The two flow results of the requirements are measured on
this grade's own final run: at least 90% of the 1,000 worst endpoints must
have a global-route slack within 30 ps of sign-off, with the two WNS
figures within 20 ps, and no endpoint that met its clock-tree margin may
fail at sign-off. The measured losses are given in the run record Fast
Grade: 1.0 GHz Closure.

9.8 Settings and build
----------------------

Every setting of the fast grade is held in files of its own configuration,
which each stage reads. These are the fast grade's settings file, its own
RC table and its own functional constraints, and they hold the period, the
Vt lists, the clock-gate structure, the synthesis options and the margins.
The grade builds in its own folder (build/fast). The base grade's stages
read none of these files, and the sign-off run compares the final layouts
of releases 1.0, 1.1 and 1.2 with their recorded SHA-256 values.

9.9 Power and supply
--------------------

Power rises with the clock and with the LVT share. It has no limit and is
recorded against the base grade on the same workload. The SRAM load of one
block rises from 28.8 mW to 33.9 mW at full activity, which the tile's drop
budget must take. The Naknek-SPM Integration Notes therefore give the fast
grade's supply current per rail and its drop within the block.
