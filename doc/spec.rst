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
4. RTL, only for a path that the first three cannot close. A change would
   make a new revision, a patch on revision 2 that is reviewed as an
   architecture change and stated in the Naknek-SPM Interface Datasheet.

The fast grade uses the first two levers and also synthesizes for speed
rather than for area at the clock. Synthesis infers no gate for registers
behind a clock gate of the RTL, which keep their enable multiplexers, so the
grade has 348 gates and none below another, against 768 and 420. With
these, every path class kept slack after the tree and after routing, so
placement of particular cones and an RTL change were not needed (run record
Fast Grade: 1.0 GHz Closure, section 3). The fast grade is therefore
revision 2, and revision 3 is the 16 KB derivative's patch (section 10.3).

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
of the earlier releases with their recorded SHA-256 values (section 10.9).

9.9 Power and supply
--------------------

Power rises with the clock and with the LVT share. It has no limit and is
recorded against the base grade on the same workload. The SRAM load of one
block rises from 28.8 mW to 33.9 mW at full activity, which the tile's drop
budget must take. The Naknek-SPM Integration Notes therefore give the fast
grade's supply current per rail and its drop within the block.

10. 16 KB Derivative
====================

10.1 Derivative
---------------

Configuration ``naknek_spm_16k`` is the block with half the memory. It holds
16 KB as 256 lines in sixteen banks of 128 words, each one
``fakeram7_128x64`` macro of the kit, and has its own outline, pins and
views. Its LEF macro, Liberty cell and GDS cell are named
``naknek_spm_16k``, so that both blocks can sit in one chip library. It is
to be release 1.4.

The four core ports, the fill and write-back ports, the AHB-Lite slave and
``NUM_TAGS`` (28) are those of the 32 KB block. So are the clocks, modes and
uncertainties of section 3.1, the port budgets of section 4.4, every timing,
test, layer and power rule, the eight scan chains, the SLVT cap of 35% and
the drop limit of 2% on each rail at 1.8 mW per SRAM. The limits of a load
latency of at most five cycles, 4.0 core accesses and 1.0 fill beat a cycle
also stay. The kit gives both macros the same timing arcs, power tables and
pin names, so the budgets of section 4 and the SRAM power hold unchanged.

The figures that differ between the two blocks are listed below.

=============================  ========================  ========================
Figure                         32 KB block               Derivative
=============================  ========================  ========================
SRAM macro                     ``fakeram_256x64``        ``fakeram7_128x64``
SRAM size                      16.72 x 42.0 um           16.72 x 21.6 um
SRAM address bits              8                         7
SRAM signal pins               139                       138
lines                          512                       256
words                          4,096                     2,048
``coreN_req_addr``             [11:0]                    [10:0]
``fill_line``, ``wb_line``     [8:0]                     [7:0]
line state in flops            3,072 bits                1,536 bits
standard cells after           about 51,000 in           41,136, of which 7,574
synthesis                      revision 2 (51,236 in     registers (run
                               release 1.1's netlist)    ``16k-trial``)
cell ceiling of the limits     100,000                   82,300
die                            240.570 x 160.380 um      192.186 x 128.520 um
=============================  ========================  ========================

Before its first synthesis the derivative was estimated at 46,000 cells.
The trial count replaces the estimate, and the cell ceiling is twice that
count. ``NUM_TAGS`` stays 28, and no logic was added or removed to move
the count.

10.2 Configurations
-------------------

Each release builds from the released sources and the patches of its row
below.

=======  =====================  ============================  ==============================
Release  Configuration          RTL                           Testbench
=======  =====================  ============================  ==============================
1.0      ``naknek_spm``         revision 1 (rtl/)             released bench (tb/)
1.1      ``naknek_spm-eco1``    revision 2 (ECO 1 patch)      released bench with the ECO 1
                                                              patch
1.2      ``naknek_spm-eco2``    revision 2, with ECO 2 made   as 1.1, with the ECO 2 erratum
                                on the routed database        patch
1.3      ``naknek_spm_fast``    revision 2, no RTL change     as 1.2, with the fast grade's
                                                              patch
1.4      ``naknek_spm_16k``     revision 3 at 256 lines, a    the fast grade's bench with a
                                patch on revision 2           line-count patch
1.5      ``naknek_spm-rev4``,   revision 4, a patch on        the derivative's bench with
         ``naknek_spm_fast-``   revision 3, at 512 lines for  the revision 4 patch
         ``rev4``,              the 32 KB block and the fast
         ``naknek_spm_16k-``    grade and at 256 lines for
         ``rev4``               the derivative
=======  =====================  ============================  ==============================

Revision 3 names the derivative's patch alone. The fast grade made no RTL
change (section 9.5).

10.3 Revision 3
---------------

Revision 3 adds a line count to the RTL. At its default of 512 lines it is
revision 2 with one new register and a new version number. The changes are
listed below, and the Naknek-SPM Interface Datasheet, section 12, gives the
rules that they make visible.

=============================  ================================================
Item                           Change
=============================  ================================================
``naknek_spm``                 parameter ``NUM_LINES`` (default 512), from which
                               the line, word address and SRAM row widths follow
``spm_sram``                   takes the kit macro that fits the depth,
                               ``fakeram_256x64`` for 256 rows and
                               ``fakeram7_128x64`` for 128
``LINE_COUNT``                 new read-only register at 0x03C, [10:0] the
                               number of lines (0x200 or 0x100)
``ID``                         version 3
written line fields            every bit of ``TAG_CMD`` and ``REGION_CMD``
                               [20:12] and [9:0] stored and checked, code 3
                               when the count is zero or first + count exceeds
                               the line count
read-only line fields          top bit reads 0 at 256 lines
``naknek_spm_16k``             new top level (``NUM_TAGS`` = 28), which
                               instantiates ``naknek_spm`` at 256 lines
=============================  ================================================

At 256 lines word ``W`` lies in bank ``W[3:0]`` at row ``W[10:4]``, and its
line is ``W[10:3]``. The range check takes the whole written fields, so a
first line of 256 is refused and never reaches line 0. The erratum of
revisions 1 and 2 (Naknek-SPM Interface Datasheet, section 8.3) carries over
unchanged to revision 3 and the derivative.

Revision 3 at 512 lines is proved equal to revision 2 (``make rev3-eq``).
The two differ by design on reads of offsets 0x000 (``ID``) and 0x03C
(``LINE_COUNT``), so both are wrapped in a written constraint on the AHB
address that moves those reads to an unmapped offset. The equivalence
checker left one register undecided in every set-up tried (the read data
register while a read of word 0 waits, a state that the constraint keeps
out of every run from reset), so a sequential miter of the two wrapped
revisions stands in for it. Both clocks tick freely, the resets are held
for eight ticks of their clocks and are free after, the reset
synchronizers power up asserted, registers without a reset power up alike
in both copies, the SRAMs are cut with their read data
shared, and every output and every SRAM input pin is compared in every
step. The copies' equal registers are merged and the rest is proved
unbounded by property-directed reachability. Zero-delay RTL is compared,
so the synchronizers' metastability, glitches and scan mode are not. An
altered copy of revision 3 whose core ports are ready in reset is found
different with a trace (``make rev3-eq-bad``).

The testbench runs every test of the fast grade's bench on the derivative,
at 256 lines with ``clk`` at 1.176 ns and ``hclk`` at 2.5 ns. Its error run
adds OPEN, FLUSH and VALIDATE at first lines 255, 256 and beyond, each
expecting its code, and reads ``LINE_COUNT``. ``make 16k-bench-512`` runs
the same bench on revision 3 at 512 lines, and ``make 16k-bench-bad``
requires a variant that drops the top line bit to be caught.

10.4 Outline
------------

The outline is derived as for the 32 KB block (Naknek-SPM Floorplan,
section 2.1), for a starting utilization of 52% in a 3:2 die. The areas
were measured on the trial netlist of run ``16k-trial`` after the scan swap
and the tap placement, and the step was repeated by
``make 16k-outline-step``. The first step, on a provisional die of
196.830 x 131.220 um, gave 49.92%. The second step gave a die of
192.780 x 128.520 um (3,490 sites by 460 rows) at 52.10%, within 0.2
points of the target, so the derivation converged.

The width was then taken to the nearest whole number of sites at which the
die matches release 1.0's width modulo 0.192 um, the common period of the
M5 tracks (48 nm) and the M7 tracks (64 nm). A copy mirrored about the y
axis then has its reserved M7 stripes on the tile's M7 tracks and its M5
pins on the same second M5 track pattern as the 32 KB block (Naknek-SPM
Integration Notes, section 2.3). At 192.780 um, such a copy's stripes held
only seven free tracks each and its M5 pins missed both patterns by 6 nm
(tile check of the first views). The nearest such width is 11 sites
narrower. The frozen figures are listed below.

=============================  ==============  =================================
Quantity                       Value           Note
=============================  ==============  =================================
standard cells                 6,328.8 um2     after the scan swap, taps apart
taps and end caps              86.8 um2
SRAMs                          5,778.4 um2     16 x 16.72 x 21.6 um
core                           187.866 x       23,333.0 um2, 3,479 sites by
                               124.200 um      460 rows
die                            192.186 x       24,699.7 um2, ratio 1.4954
                               128.520 um      (0.31% under 1.5), 2.16 um core
                                               margin, 192.186 = 240.570
                                               (mod 0.192)
starting utilization           52.26%          target 52%, within 0.5 points
=============================  ==============  =================================

An outline of about 197 x 131 um was expected at 46,000 cells, and the
smaller netlist gives the smaller outline. The outline is fixed at the RTL
freeze and held as given figures in the derivative's settings. The
floorplan check fails on any other die, on a starting utilization more
than 0.5 points from 52%, and on a ratio more than 0.5% from 1.5.

10.5 SRAM arrangement
---------------------

The derivative keeps the arrangement of the 32 KB block (Naknek-SPM
Floorplan, section 3). Two rows of eight SRAMs stand against the south and
north core edges, each row of four facing pairs whose pin edges share a
channel, with the logic spine between the rows.

The 138 signal pins of ``fakeram7_128x64`` lie on its west edge in half
the height of the 32 KB macro, 144 nm apart (three M4 tracks of 48 nm)
against 288 nm. Each channel serves one pair and so takes 276 escapes,
against 278 on the 32 KB block. The escapes turn from M4 onto the vertical
layers in the channel. A 12 um channel has 250 M5 tracks (48 nm pitch) and
333 M3 tracks (36 nm pitch), enough for 276 escapes, which sets the minimum
channel at 12 um as on the 32 KB block.

The dimensions on the frozen core are listed below.

=============================  ================  ===============================
Dimension                      Value             Rule
=============================  ================  ===============================
SRAM                           16.72 x 21.6 um   kit macro
channel                        13.500 um         (187.866 - 8 x 16.72) / 4, in
                                                 whole sites
row end                        0 um              what the whole sites leave
spine height                   81.0 um           124.200 - 2 x 21.6
minimum core                   182 x 88 um       8 x 16.72 + 4 x 12 = 181.76
                                                 across, 2 x 21.6 + 44 = 87.2
                                                 high, for a 44 um spine
=============================  ================  ===============================

Channels of about 15 um and a spine of about 85 um were expected on a
197 um die. The floorplan script stops when the core is below the minimum
core above. The minimum of 192 x 128 um for the 42 um macro does not apply
to the derivative.

Two other arrangements were considered and rejected without a run, for the
reasons below.

=============================  ================================================
Arrangement                    Reason
=============================  ================================================
four rows of four, two         the spine would be 124.2 - 4 x 21.6 = 37.8 um,
stacked rows on each edge      below the 44 um minimum, and each channel would
                               take 552 escapes
SRAMs turned R90 to face       the M4 supply stripes would run across the rows,
the spine                      and the SRAM grid would need a different design
=============================  ================================================

The arrangement was judged at global routing on run ``16k-trial``, with the
results below. Detailed routing of the same run finished with no
violations.

===============================================  ==============================
Result                                           Run ``16k-trial``
===============================================  ==============================
global route overflow                            0, after the router's extra
                                                 iterations
usage M2, M3, M4                                 17.7%, 29.1%, 32.2%
usage M5, M6, M7                                 19.3%, 25.9%, 16.3%
tightest 2.3 um routing cell                     115% of what detailed routing
                                                 can fill, over 0.8% of the die
detailed routing violations                      0
arbitration path setup slack at placement        282.8 ps, arrival 808 ps
(port request register to SRAM address pin)
control path setup slack at placement            252.6 ps
===============================================  ==============================

10.6 Power grid
---------------

The base grid (Naknek-SPM Floorplan, section 6) has cell rails on M1 and
M2, M5 straps at 6.144 um for each net in the middle of the free M7 zones,
M6 at 5.4 um, M8 at 10.8 um and M9 at 7.2 um. The SRAMs' M4 supply stripes
are joined to the M5 straps that cross them. Each ``fakeram7_128x64`` takes
its supply through 29 M4 stripes a rail, against 56 on ``fakeram_256x64``.
On the base grid the current of each stripe and of each M4 to M5 via would
rise to about 1.96 times the 32 KB block's figure.

The derivative therefore doubles the density of the M5 straps (two
reservation groups from one VDD strap to the next, in its settings). A strap
of each net then lies every 3.072 um, one in every free M7 zone, which brings
the current of each strap and via over an SRAM row back to the base grid's
figure. The other layers, the M7 reservation and the bumps are as on the base
grid. The frozen die takes 7 x 5 bump sites of 16 um pads on the 25.2 um
checkerboard (18 VDD, 17 VSS).

The static drop was estimated on placed designs by ``make 16k-ir-trial`` at
the typical corner, with 1.8 mW for each SRAM, the logic at a toggle rate of
0.2 and the bump points of the grid stage. The results are listed below.

==============================================  ========  ========
Placed design                                   VDD       VSS
==============================================  ========  ========
release 1.0's placed design                     0.50%     0.69%
a first placement of the derivative, base grid  0.83%     1.20%
the same placement, M5 straps doubled           0.49%     0.69%
run ``16k-trial``                               0.46%     0.88%
run ``16k-5``, frozen outline                   0.42%     0.93%
==============================================  ========  ========

The sign-off IR check on the routed block, at the workload's power with
1.8 mW added to each SRAM, decides against the limit of 2% a rail. It read
1.10% and 1.25% on the trial's layout, and 1.02% and 1.37% on the final run
``16k-final``. All these figures rest on the SRAM's typical-only view and
are estimates.

10.7 Pins
---------

The pins are placed by region from the derivative's own netlist, on the
layers of the 32 KB block (Naknek-SPM Floorplan, section 4). The groups are
listed below.

=================================  ========  ==========================  ==================
Ports                              Edge      Span                        Density
=================================  ========  ==========================  ==================
``core0_*`` to ``core3_*``         south     one quarter each            614 pins with
                                                                         ``clk`` and
                                                                         ``rst_n`` on
                                                                         192.19 um, 0.31 um
                                                                         a pin
``fill_*``, ``wb_*``               west      within the spine            287 pins over
                                                                         81 um
AHB-Lite, scan                     north     as on the 32 KB block
=================================  ========  ==========================  ==================

10.8 Stage margins
------------------

The trial (run ``16k-trial``) was routed with the base grade's margins and
RC table, and its sign-off extraction then gave each stage's slack loss
over its 1,000 worst endpoints. The derivative's margins cover the largest
loss of each stage, as listed below in ps (setup at SS in ``func``, hold at
FF in both modes).

==============  ==========  ==============  ===========
Stage           Base grade  Largest loss,   Derivative
                margin      ``16k-trial``   margin
==============  ==========  ==============  ===========
setup, place    130         130.4           135
setup, tree     115         36.9            115
setup, global   30          37.5            40
route
setup, routed   5           24.4            30
hold, tree      10          1.4             10
hold, global    15          2.1             15
route
hold, routed    10          2.4             10
==============  ==========  ==============  ===========

The setup margins at placement and after the tree leave room for slack
that the later stages spend on purpose, so they are judged by the
endpoints that met them and then failed, of which there were none. The
per-layer R and C of M2 to M7 were fitted again to the trial's extraction,
on the global router's lengths, which brought the error of the summed
capacitance of nets of 10 um and more from 16.2% to 12.8%. Both results of
the flow are measured again on the derivative's final run.

10.9 Settings and build
-----------------------

Every setting of the derivative is held in files of its own configuration,
listed below, and it builds in its own folder (build/16k).
``make 16k-TARGET`` runs a flow target on the derivative.

============================================  ==================================
File                                          Contents
============================================  ==================================
16k/settings.tcl                              settings of every stage, with the
                                              outline, the M5 strap density and
                                              the margins
16k/layer_rc.tcl                              RC table refitted on this
                                              floorplan
16k/design.json, 16k/design_512.json          design at 256 lines, and revision
                                              3 at 512 lines for the bench
16k/rtl.patch, 16k/tb.patch                   revision 3, and the bench's
                                              line-count patch
constraints/naknek_spm_16k.func.sdc,          functional and shift constraints
constraints/naknek_spm_16k.shift.sdc
signoff/naknek_spm_16k.toml                   sign-off configuration, with the
                                              limits of ``naknek_spm_16k``
============================================  ==================================

The released configurations read none of these files and keep their own.

11. Revision 4
==============

11.1 Change
-----------

Revision 4 is a patch on revision 3 (rev4/rtl.patch) that makes the RTL
meet four rules of the Naknek-SPM Interface Datasheet which revisions 1 to
3 broke (Interface Datasheet, section 13). It adds no function, and every
configuration keeps its outline, settings, constraints and limits. The
changes are listed below.

=======================  ======================================================
Unit                     Change
=======================  ======================================================
``spm_ahb_bridge``       an address phase seen while the synchronized fabric
                         reset is still high is taken, held with wait states
                         for at most one more reset edge and served once the
                         reset ends (Interface Datasheet, section 10.2)
``spm_core_port``        the request fields and the response queue hold on
                         their own enables as well as through their clock
                         gates, since test mode opens every gate. A second
                         age flag, set after five lost cycles, goes to the
                         arbiters
``spm_bank_arbiter``     the registered flag that holds off fill and flush
                         takes the ports' five-cycle flag, so an aged core
                         outranks a fill beat in its seventh cycle
``spm_fill_tracker``     the fill queue entries and the tag entries hold on
                         their own enables
``spm_region_engine``    up to four beat reads in flight and a three-entry
                         beat queue in front of the write-back register, for
                         four beats in every six cycles
``ID``                   version 4
=======================  ======================================================

11.2 Timing
-----------

The enables that the core ports' request fields gained take the late
arbitration result, which before reached only the gate's enable pin. The
beat queue's tail entry takes every beat of the hold stage, so that
``wb_ready``, an input with 590 ps of delay, reaches only the queue's
pointers and the output register's load, as before. The run record
Revision 4: Repair of Four RTL Defects gives the slack of each
configuration.

