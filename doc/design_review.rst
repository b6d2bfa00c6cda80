.. ==========================================================================
.. design_review.rst
.. Plan review findings and their coverage
.. ==========================================================================

=========================
Naknek-SPM Design Review
=========================

1. Findings
===========

The plan was read against the requirements by reviewers who took no part in
it, working concrete cases through the pipeline, the fill protocol, the
resets, the budgets and the floorplan. A second reading added cases 11 to 15,
and a review of the speed grade plan added cases 22 to 28. Cases 16 to 21
belong to revision 2 (section 2) and cases 29 to 34 to the 16 KB derivative
(section 3).
Each row below gives the failing case, its severity, the fix now in the
specification, and the testbench run or flow run that covers it. Run names
are the testbench's plusargs (Naknek-SPM Verification, section 2) or the flow
targets.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Each partial store read its bank and held the next cycle, so one port
       alone took two stores in three cycles and a load right behind a store
       to the same word took five cycles.
     - high
     - One-entry write buffer per bank with byte merge and load forwarding.
       Only a partial store that leaves its word incomplete costs a second
       bank cycle (the single-port limit, Interface Datasheet section 5.3).
     - ``test=workload`` (``core_accepts_per_cycle``), ``test=partial``
   * - 2
     - The last beat of a tag arrives while its bank pair is busy with a
       write-back, so the tag closed before the line was written and a load in
       between failed.
     - high
     - Tag close, done bit and line valid all happen on the edge of the last
       beat's write. A per-line pending bit decides park or error from the
       same cycle's state.
     - ``test=fill``, pipeline model
   * - 3
     - A beat repeated on the next cycle passed the repeat check, because the
       arrival bits were set at the write. The tag closed early and a later
       beat was dropped, hanging a parked load.
     - high
     - Arrival bits and the tag's count are updated when a beat is accepted.
     - ``test=errors``, message model
   * - 4
     - A FLUSH or VALIDATE over a line of an open tag cleared or validated it
       behind the tag's back, hanging a parked load or turning later beats
       into repeats.
     - high
     - A region overlapping an open tag's range is rejected (code 8), and an
       OPEN overlapping a running region is rejected (code 5).
     - ``test=errors``, message model
   * - 5
     - An OPEN at line 510 with count 4, a count of zero, or a tag number of
       ``NUM_TAGS`` or more left a tag that could never close.
     - medium
     - Range and tag checks on every command and beat, and CANCEL for a
       stuck transfer.
     - ``test=errors``
   * - 6
     - ``req_ready`` cannot drop at the reset pin's edge, because the reset is
       synchronized, and the bridge learns of a core reset later still.
     - medium
     - Reset entry is defined from the synchronized reset, with its edge
       bounds (Interface Datasheet section 10).
     - ``test=resets``, ``test=reset_random``
   * - 7
     - ``NUM_TAGS`` would be raised only to reach an instance count.
     - medium
     - None to the rule: every tag is a real fill context, and the range is
       the specification's. The count at 32 tags and at the chosen value are
       recorded.
     - synthesis sizing record
   * - 8
     - The outline sized from the synthesized netlist reads about 54% once
       flops become scan flops and taps are placed.
     - medium
     - Starting utilization is measured on the floorplan database after the
       scan swap and tap placement.
     - ``make check-floorplan``
   * - 9
     - A small netlist would not fit two rows of four facing pairs at 52%.
     - medium
     - The floorplan script stops when the outline is below 192 x 128 um.
     - ``make floorplan``
   * - 10
     - SRAMs on their own clock tree are clocked early and eat the
       arbitration cycle.
     - medium
     - SRAM clock pins hang on the register tree of ``clk``.
     - clock tree stage report of SRAM and flop arrivals (Clock Tree Runs:
       SRAM Clock Hook-up)
   * - 11
     - An OPEN found the write buffers empty, then a store entered a buffer
       on the edge that cleared valid, and its later write-back overwrote the
       filled word.
     - high
     - OPEN clears valid and sets pending first, then waits until no buffer
       holds a word of its range, then completes (Interface Datasheet
       section 8.3).
     - ``test=errors`` (OPEN racing a store), pipeline model
   * - 12
     - A late beat of a cancelled transfer was taken by the next transfer on
       the same tag, after a reopen or a core reset.
     - high
     - A cancelled tag, and every tag after ``rst_n``, is fenced until the
       host releases it.
     - ``test=errors``, ``test=resets``, message model
   * - 13
     - Steady loads to one bank kept a write buffer from draining, so an OPEN
       or FLUSH waiting on it never finished.
     - high
     - A buffer that an OPEN or FLUSH waits on writes back ahead of every
       requester of its bank.
     - ``test=errors`` (steady loads during OPEN and FLUSH), pipeline model
   * - 14
     - Supply via stacks from M8 down to M6 landed on M7 tracks reserved for
       the tile mesh.
     - high
     - M7 via stacks stand only on unreserved tracks, and the floorplan check
       finds no metal on reserved tracks. The LEF abstract leaves them open.
     - ``make check-floorplan``, ``make check-routed`` (routed wires),
       ``make views`` (abstract)
   * - 15
     - A reset of one domain changed the mailbox payload while the other side
       was reading it.
     - high
     - Payload registers have no reset and load only for a new transfer.
       Each reset's minimum length covers the other side's last capture.
     - ``test=resets`` (reset in each cycle of a register access)
   * - 22
     - With a return-path stage, a load after a store could take more than
       five cycles. Core 1 stores a partial word to bank 3, and bank 3
       starts the read for its drain in an idle cycle. Core 0 then loads
       another word of bank 3 on a filled line. If the drain's write took
       the bank first, the load would return at edge 5 in revision 2 and at
       edge 6 with the stage.
     - high
     - In revision 2 the idle drain uses only cycles without a core, fill
       or flush grant. A core grant therefore suppresses it, and the load
       keeps four cycles. A return-path stage is allowed only if every
       conflict-free load, this one included, stays within five cycles
       (Naknek-SPM Specification, section 9.5).
     - fast grade ``test=idle_drain`` (the load's latency at 1.0 ns, also
       run within ``test=partial``), which catches two bad RTL variants in
       ``make fast-bench-bad``
   * - 23
     - The cycle budgets undercounted the derate. The arbitration row
       charged 5% of 600 ps, but the launch data path is about 850 ps and
       the clock branches below the common point are derated too, and
       1.05 x 880 ps does not fit in 910 ps. The return row left the
       branches out, and the text gave a third target of 0.965 ns.
     - medium
     - Both rows derate the whole launch path and about 150 ps of clock
       branch on each side, which leaves 852 and 657 ps of logic and wire.
       One target remains, with 40 to 115 ps to gain on the worst paths of
       run ``full5`` and release 1.0.
     - placed and routed timing of the fast grade at SS with OCV, and the
       worst path of each class in its run record
   * - 24
     - Hold buffers at the SRAM pins would sit on the arbitration path,
       delaying every branch and costing about twice their FF delay at SS.
     - medium
     - Hold buffers are placed on the short branches before the select.
     - fast grade buffer census (hold buffers at the SRAM pins by branch),
       and no hold buffer on the worst arbitration path of its run record
   * - 25
     - The fixed outline and a starting utilization of 52% cannot both
       hold. The netlist at 1.0 ns with LVT may be larger, and each 350 um2
       added raises the starting utilization by about a point. The
       floorplan check would fail or invite a change of ``NUM_TAGS``.
     - medium
     - The outline stays as the tile's site and ``NUM_TAGS`` stays 28. The
       starting utilization is measured, not sized, and the die area is a
       locked goal.
     - fast grade floorplan check (measured utilization, die, pins and
       macros)
   * - 26
     - One flow for both grades could change the released databases.
       Merged clock gates, new Vt lists and a refitted RC table and margins,
       made as edits to shared stages, would rebuild release 1.0
       differently. The ECO scripts, which edit that database by instance
       name, would then no longer apply.
     - medium
     - Every fast grade setting is held in files of its own configuration.
     - ``make signoff``, which compares the final layouts of releases 1.0,
       1.1 and 1.2 with their recorded SHA-256 values
   * - 27
     - The bench clocks stayed at the base grade's periods. At 1.176 ns the
       crossing and reset tests run at a ratio of 17:8 instead of 5:2, and
       the workload toggles about 15% less per ns than at 1.0 GHz, which
       understates power.
     - medium
     - The fast grade's bench runs with ``clk`` at 1.0 ns and ``hclk`` at
       2.5 ns.
     - fast grade bench runs, with the reset tests at minimum length at the
       new ratio, and its power from the workload at 1.0 GHz
   * - 28
     - The tile's IR budget was set with the base grade's current. The SRAM
       load of one block rises from 28.8 to 33.9 mW at full activity, cell
       power rises with the clock, and the drops of the levels add.
     - medium
     - The integration notes give the fast grade's supply current per rail
       and its drop within the block.
     - fast grade IR check at 2.12 mW per SRAM, and its current in the
       Naknek-SPM Integration Notes (fast grade section)

Port register skew was first planned as a project check. The sign-off
clocks check already holds it to 5% of the period (50 ps at 1.0 ns), so no
project check was added.

2. Revision 2 (ECO 1)
=====================

The change and its ECO plan (Naknek-SPM Specification, section 8, and
Naknek-SPM Interface Datasheet, section 8.5) were read before the patch by a
reader who had not written them. The reader worked write and park in one
cycle, parks at the start and end of the core reset, saturation, four ports
parking at once, a replay that parks again, the new flops' clocking and
scan, and the timing of the new wires. A property proof over the patched
core port, with every input free, shows that the parked flag and the
advance flag are never high together and that the count's mark equals an
independent "this access has parked" flag whenever the port is parked
(``make eco1-mark-proof``, which also requires a wrong reference to fail).
The table below gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 16
     - ``park_state`` starts the arbitration cycle, so the plan's "no load
       on the arbitration path" was false. A new wire of 36 to 76 um on its
       net (4 to 11 fF) took the paths through the flag from 50 to 78 ps of
       slack to as low as -28 ps at SS.
     - high
     - Each flag is tapped by a buffer placed beside its flop, so the net
       gains one pin (8.5 to 11 ps). An ECO layout without the taps missed
       setup by 29 ps at an SRAM address.
     - ECO sign-off slack; ECO routed timing reports
   * - 17
     - The ECO's testbench patch was empty, so the released bench, which
       expects version 1 and reads 0x038 as unmapped, failed on every run.
     - high
     - Testbench and reference model patched for version 2 and
       ``PARK_COUNT``.
     - ECO bench runs (Naknek-SPM Verification, section 7)
   * - 18
     - The datasheet said a replay parks again only with ``rsp_ready`` low
       and a FLUSH. A replay that loses its bank grant while an OPEN makes
       its line pending again parks again too.
     - low
     - Reworded: a line that becomes pending again before the replay
       proceeds, through an OPEN while the replay waits for its bank grant.
       The credit case cannot occur, since a parked access keeps its
       credit. The count is right in every case.
     - ``make eco1-mark-proof``; ECO bench replay check
   * - 19
     - The register map said the count holds the accesses "parked since
       reset or the last write", which is wrong after a write of a nonzero
       value and for a replay that parks again after the write.
     - low
     - Reworded: the written value plus the accesses that first parked
       since.
     - ECO bench write checks
   * - 20
     - The plan gave the wires as "about 100 um" (they are 68 to 168 um) and
       left out the write path from the mailbox's request registers through
       the word 14 decode into the count.
     - low
     - Distances and the write path's bound (the 1,176 ps maximum delay
       between the clocks) stated. Both sums are formed at once, so the
       late decode only selects.
     - ECO sign-off slack (path delay group)
   * - 21
     - The plan did not name the scan chain, and adding 20 flops to chain 1,
       already the longest at 1,157 elements, makes it 1,177.
     - low
     - The new flops are shared out over the three chains that hold
       register block flops, each to the shortest in turn (7, 6 and 7),
       which then hold 1,163 elements each, 8 more than the other five.
       Every pattern takes 6 more shift cycles. A single segment of 20
       failed the routed scan check, which holds the chains within 11
       elements.
     - ECO scan shift simulation

3. 16 KB Derivative
===================

The plan of the derivative (Naknek-SPM Specification, section 10, and
Naknek-SPM Interface Datasheet, section 12) was read against the
requirements with concrete cases: line ranges at the new line count, the
proof of revision 3 against revision 2, the release configurations, the
escapes of each channel and the current of the SRAM supply stripes. The
table below gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 29
     - The new ``LINE_COUNT`` register and the version 3 in ``ID`` make
       revision 3 at 512 lines read differently from revision 2 at offsets
       0x03C and 0x000, so the planned proof that the two are equal would
       fail.
     - medium
     - The proof runs with reads of 0x03C and 0x000 excluded by a written
       constraint on the AHB address (Naknek-SPM Specification,
       section 10.3).
     - ``make rev3-eq`` and its altered copy ``make rev3-eq-bad``, and the
       bench's register case at 256 lines and at 512 lines
       (``make 16k-bench-512``)
   * - 30
     - With the top bit of the written line fields reserved, line 256
       aliased line 0. A VALIDATE of first line 256 and count 1, with bit 8
       dropped, validated line 0 after a FLUSH had cleared it, so loads
       returned stale data with no error. An OPEN of line 300 made lines 44
       to 47 pending.
     - medium
     - Written line fields keep every bit, and any range beyond line 255
       gives code 3 (Naknek-SPM Interface Datasheet, section 12.5).
     - the bench's error run at first lines 255, 256 and beyond, and
       ``make 16k-bench-bad`` with the variant that drops bit 8
   * - 31
     - "Revision 3" named two patches, the fast grade's reserved RTL change
       and the derivative's, and release 1.3 was undefined.
     - medium
     - Release 1.3 is the fast grade on revision 2, and revision 3 is the
       derivative's patch. The configuration table of the Naknek-SPM
       Specification, section 10.2, gives each release its RTL and bench.
     - the configuration table, and ``make signoff``, which rebuilds
       releases 1.0 to 1.3 against their SHA-256 values
   * - 32
     - The derivative's refitted settings had no place of their own. A
       refit made in shared files would change the timing-driven placement
       of release 1.0 and with it its DEF.
     - medium
     - Every setting of the derivative is held in its own files and built
       in its own folder (Naknek-SPM Specification, section 10.9).
     - the released-layout check of ``make signoff`` over releases 1.0 to
       1.3
   * - 33
     - The pin count of the 32 KB macro was wrong. ``fakeram_256x64`` has
       139 signal pins (8 address bits), so each of its channels takes 278
       escapes, not 276.
     - low
     - 139 pins and 278 escapes for the 32 KB block, 138 and 276 for the
       derivative.
     - the channel derivation of the Naknek-SPM Specification,
       section 10.5
   * - 34
     - The IR budget understated the current of each macro stripe.
       ``fakeram7_128x64`` takes its supply through 29 M4 stripes a rail
       instead of 56, so the current of each stripe and strap via rises
       about 1.96 times, not 1.5.
     - low
     - The grid is checked for IR at the trial floorplan, and the density
       of the M5 straps over the SRAM rows is derived from the stripe
       current (Naknek-SPM Specification, section 10.6).
     - the trial's IR estimate (``make 16k-ir-trial``) and the sign-off IR
       check

The review found three parts of the plan to hold. At 256 lines the 2,048
words map to row ``W[10:4]`` as stated. The two macros have identical
timing arcs and power tables, so the budgets and the 1.8 mW per SRAM stay.
The pin pitches on the south and west edges are as given.

4. Revision 4
=============

The revision 4 patch (Naknek-SPM Specification, section 11) was read
against the Naknek-SPM Interface Datasheet with concrete cases, cycle by
cycle, and simulated on copies with small benches of the review's own: the
release of ``hresetn`` at every phase of ``hclk`` with transfers from the
first edge on, every register behind an instantiated clock gate with
``test_mode`` high, one to four cores on one bank against fill and FLUSH,
and FLUSH under ``wb_ready`` stalls of every period and phase. The table
below gives the findings on the first form of the patch.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 35
     - ``hresetn`` rises just before edge 1 and the synchronizer's first
       stage resolves late, so the fabric reset is still high at edges 1
       to 3. A write of ``PARK_COUNT`` sampled at edge 1 was held two
       edges and then answered OKAY and never performed.
     - medium
     - An address phase seen in reset is kept over two more reset edges,
       which covers the late release. It needs a master that drives
       NONSEQ before the first edge after the release.
     - the review's release cases at edges 1 to 3, normal and late; the
       bench's first-cycle read and write after ``hresetn`` (edge 2)
   * - 36
     - The arbiters registered the five-cycle age flag of a port that was
       granted in the same cycle. In the next cycle a fill beat was held
       off with no aged core left, and a core that had lost no cycle was
       granted ahead of it.
     - medium
     - A port granted in the cycle is left out of the registered flag.
     - the review's fill-stream cases; the bench's fill-stream aging
       edges
   * - 37
     - Three or four cores that load one bank on one edge against a
       gapless fill stream are answered after 10, 11, 12 (and 13) edges,
       so the third is served in its ninth cycle and the fourth in its
       tenth.
     - low
     - None in the RTL. Aged cores are served in round-robin order, so a
       core that ages later can be served first, and a store that reads
       back a partial word takes a cycle more. The number of cores that
       age together therefore does not bound the wait. Section 9 of the
       Interface Datasheet gives the bounds that hold: the tenth cycle
       while stores write full words, the fifteenth otherwise.
     - the review's cases; not checked by the bench or by a check of the
       project
   * - 38
     - The enables that revision 4 gives the response queue and the fill
       queue took ``rsp_ready`` (470 ps of input delay) and the fill
       checks into every entry's select.
     - low
     - The tail entry takes every stage 2 response and every intake beat,
       which the credits and the fill queue's depth leave free, so those
       signals reach only the pointers.
     - the sign-off slack of each configuration
