.. ==========================================================================
.. verification.rst
.. Naknek-SPM testbench, reference model and checks
.. ==========================================================================

=========================
Naknek-SPM Verification
=========================

1. Testbench
============

The testbench ``tb_naknek_spm`` drives every port of ``naknek_spm`` and
checks every core response, write-back beat and register read against a
transaction-level reference model (``spm_model``). Both were written from the
Naknek-SPM Interface Datasheet alone. The clocks run at their functional
periods (``clk`` at the period given by ``+period_ns``, ``hclk`` at 2.5 ns),
and every run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

The model holds the memory image, the line state, the tags, the region
command and the error log. Where the datasheet leaves the order free, it
accepts every allowed outcome: a load racing another port's store to the
same word may return either value, an access racing an OPEN, FLUSH, VALIDATE
or CANCEL may see the line before or after the change, and a write-back beat
may or may not hold a store whose response has not yet appeared. Random
traffic gives each word one writing port, so data checks stay exact.

2. Runs
=======

The runs are listed below, with the plusargs that select them. Sign-off runs
the same list in Verilator, and ``make bench-sim`` runs it in the simulator.

==========================================  ==================================
Run                                         Content
==========================================  ==================================
``+test=workload``                          four ports and the fill port on
                                            banks that do not collide, 32-bit
                                            store pairs among the loads, over
                                            a 2,000-cycle window; prints the
                                            three figures of section 3
``+test=random +seed=1``, ``+seed=2``       random mixed traffic on all ports,
                                            fills in random beat order,
                                            back-pressure on ``rsp_ready`` and
                                            ``wb_ready``, register traffic
``+test=fill``                              out-of-order fills with parked
                                            loads and stores, a line's beat 0
                                            held behind write-backs while the
                                            line is loaded every cycle, a
                                            reopened tag taking a stale
                                            repeat, and loads against a fill
                                            beat on their bank pair in every
                                            cycle, on all eight pairs, one
                                            answered exactly 10 edges after
                                            its request and two taken on one
                                            edge at 10 and 11 edges, in
                                            round-robin order
``+test=flush``                             FLUSH under write-back
                                            back-pressure with stores every
                                            cycle, VALIDATE, a FLUSH of half
                                            the lines with ``wb_ready`` high
                                            held to four beats in every six
                                            cycles and each line's beats on
                                            four consecutive edges, and FLUSH
                                            data and beat order under random
                                            stalls and under runs of
                                            ``wb_ready`` low
``+test=errors``                            every result code and drop cause,
                                            overlaps of tags and regions,
                                            CANCEL with a parked load, fenced
                                            tags and RELEASE, an OPEN racing a
                                            store into a write buffer, and
                                            steady loads on a bank while an
                                            OPEN or FLUSH waits on its buffer
``+test=partial``                           a store then a load of the same
                                            word, sustained partial stores at
                                            the single-port limit, word-
                                            completing store streams
``+test=resets``                            each reset alone in mid-traffic
                                            and both together, at the minimum
                                            length, each swept over every
                                            ``hclk`` cycle of a register
                                            access, with an access in the
                                            first allowed cycle after, and a
                                            read and a write whose address
                                            phase is in the first ``hclk``
                                            cycle after ``hresetn`` rises, at
                                            eight phases, after ``hresetn``
                                            alone and after both resets
                                            (section 10.1)
``+test=reset_random``                      the reset test from a random start
``+verilator+rand+reset+2``                 state
``+test=sweep``                             every line of every group opened,
                                            found pending after another line
                                            of its group completed, filled,
                                            left alone by OPEN, CANCEL and
                                            FLUSH of its neighbours, and
                                            flushed; loads taken 0 to 2 edges
                                            after a line's last beat, timed
                                            alike in all 32 groups;
                                            round-robin order and shares of
                                            the four ports on every bank;
                                            steady loads while an OPEN or
                                            FLUSH waits on every bank's write
                                            buffer; CANCEL behind a queued
                                            beat that completes its line, on
                                            tags that hold every bit clear and
                                            every bit set
``+test=testmode``                          ``test_mode`` high and ``scan_en``
                                            low: each reset reaches its domain
                                            on the first edge, and registers,
                                            loads, stores, VALIDATE and FLUSH
                                            work with both resets high, also
                                            with two ports loading runs of
                                            words of one bank from one edge,
                                            partial stores behind a
                                            write-back, six loads with
                                            ``rsp_ready`` held low, and
                                            ``TAG_INFO`` after an OPEN
``+test=saturate``                          ``ERR_COUNT`` driven by drops of
                                            every cause to 0xFFFE and 0xFFFF,
                                            held there by 1,001 more drops
                                            and cleared by writes of ones and
                                            of zero, then one tag opened on
                                            all 512 lines, with ``TAG_INFO``
                                            read before the first beat, after
                                            the first and the second, and
                                            before the last, which closes the
                                            tag under a parked load
==========================================  ==================================

A fault in one bank, port, tag bit or line position leaves all the others
working, so the sweep run exercises each of them at least once. The line
state is kept in groups of sixteen lines, and loads that race a line's last
beat must take the same number of cycles in every group as in group 0. The
test mode run sends no fill beats, because the Interface Datasheet describes
functional operation only with ``test_mode`` low.

The saturate run holds two cases, which ``+test=err_saturate`` and
``+test=open512`` also select alone. They share one run because sign-off
takes at most twelve. With ``+inject_error`` the lowest bit of every field
that these cases expect is inverted, and each of their checks fails. The
512-line case found a fault in the reference model, which wrote the count of
outstanding beats into the 11-bit field of ``TAG_INFO`` without saturating
it. The model now saturates it at 2,047, as the Interface Datasheet, section
8.2, gives it.

Each counterexample of the protocol models (Naknek-SPM Protocol Models,
section 7) is a case in one of these runs.

3. Figures
==========

The workload run prints the figures below, which sign-off compares with the
specification's goals. The values are from the sign-off run ``fn1`` on the
RTL of the commit that added the testbench.

===============================  ========  ======  ===========================
Figure                           Measured  Goal    Definition
===============================  ========  ======  ===========================
``core_accepts_per_cycle``       4.0       >= 4.0  core handshakes per cycle
``fill_beats_per_cycle``         1.0       >= 1.0  fill handshakes per cycle
``load_latency_cycles``          4         <= 5    request handshake to the
                                                   edge that takes the data
===============================  ========  ======  ===========================

4. Four-state Check
===================

``make xcheck`` runs a short random test in the simulator in four states and
fails if any control output (every ``*_valid``, ``*_ready``, ``*_error`` and
``*_last``, ``hreadyout``, ``hresp`` and ``scan_out``) is unknown once both
resets have acted. It was seen to fail on a copy of the reset synchronizer
with one input of its bypass gate unknown. An earlier RTL revision failed it
because ``rsp_error`` and ``wb_last`` had no reset.

5. Surviving Mutant
===================

One control mutant survives the sign-off mutants check (runs ``full3`` to
``full5``): ``stage1_valid`` held at 1 as the load enable of
``stage2_load`` and ``stage2_error`` in the core port. No test can kill it,
because it is sequentially equivalent to the design. ``make mutant-proof``
proves this by k-induction on a miter of ``spm_core_port`` and the mutated
copy with every input free, every output compared in every cycle and both
copies started from one arbitrary state, and shows the same proof failing
with a trace on a mutant of the same line that is not equivalent. The proof,
its invariants and its results are in the run record Mutant Proof: Stage 2
Enable of the Core Port.

The proof also covers two cases that the first argument for equivalence
left out. A request that is decided in the cycle of a reset loads stage 1
while ``stage1_valid`` stays low, so the mutant's stage 2 differs until the
next response, but the reset has emptied the queue and the response
register and nothing reads it. With ``clock_gate_test`` high the queue's
clock gate is open, and in revisions 1 to 3 the entry at ``queue_tail`` is
written at every edge. When the queue is full that entry is the head, so a
waiting response is overwritten (an erratum, Naknek-SPM Interface
Datasheet, section 13). The design and the mutant do the same there, so
the proof holds.

6. Known Gaps
=============

The gaps below are known and not yet closed.

- One four-state run on an intermediate RTL revision showed ``req_ready`` of
  port 0 going unknown after two partial stores to bank 8; the same run
  passed in two states, and the cause was not found before the next revision,
  on which twelve seeds pass.
- The mutant proof is made on the RTL with the testbench's model of the
  clock gate cell, not on a netlist.
- The reset runs cannot make a synchronizer's first stage resolve late, so
  the fourth-edge bounds of the Interface Datasheet, section 10, rest on
  analysis.

7. Revision 2
=============

Revision 2 adds ``PARK_COUNT`` and raises the ID version field to 2
(Naknek-SPM Interface Datasheet, sections 8.2 and 8.5). The bench keeps its
twelve runs. The directed checks of the new register form one case, which
``+test=fill`` runs after its own cases and ``+test=park_count`` selects
alone.

7.1 Reference model
-------------------

The model keeps, for each line, the spells in which it is pending, each with
a window for its start and its end. An OPEN starts a spell somewhere in its
AHB transfer, a line's last beat ends it within 48 cycles of the beat, and a
CANCEL ends it somewhere in its transfer. A core access may have parked when
its line may have been pending between its handshake and its response. It
surely parked when the line was pending over every cycle in which its first
decision can fall, which ends 10 cycles after every earlier response of its
port has been taken. Each read of ``PARK_COUNT`` is judged against the lowest
and highest count that these parks give, with the read rule (parks decided
two or more cycles before it is served), the last write (parks decided from
the cycle before it on are kept) and saturation at 0xFFFF. Bits 31 to 16
must read zero. The core reset clears the count. Every register check of
every run, the random runs included, now reads ``PARK_COUNT``, and the random
runs also write it.

7.2 Directed checks
-------------------

The directed checks are listed below. Where the case allows only one value,
the read must give exactly that value as well as lie within the model's
bound.

==================================  ==========================================
Check                               Content
==================================  ==========================================
version                             ID bits 15 to 8 read 2, at start-up in
                                    every run and in the case
upper bits                          a write of 0xA5A50000 reads back as zero
each port                           one park on each port in turn counts one,
                                    and its replay adds nothing
one cycle                           four ports taken on one edge to four
                                    pending lines on four banks count four
saturation                          0xFFFD, then one park at a time to 0xFFFF,
                                    two more and four in one cycle held at
                                    0xFFFF, a write of 0x0005FFFE, and a
                                    write of zero that lets the count run again
write among parks                   24 writes of 0xFFFE with four parks in
                                    one cycle, and 24 writes of 0x0100 with
                                    parks in four successive cycles, the
                                    parks moved across the write one cycle at
                                    a time. The count after each lies in
                                    [value, value + 4], saturated, and after
                                    parks in one cycle it is one of the two
                                    ends. The sweep must see both ends.
replay                              a parked load whose response waits with
                                    ``rsp_ready`` low while its line is
                                    filled, flushed and opened again, with
                                    three and with four loads ahead of it;
                                    the count is 1 if the load was seen
                                    parked at any time, else 0
replay parks again                  24 points, each a load on port 0 parked
                                    on a one-line tag whose last beat is
                                    then sent while ports 1 to 3 load from
                                    the same bank every cycle, in 12 points
                                    followed by eight beats of another tag
                                    on the bank pair. Another tag opens the
                                    line again, its AHB write issued from
                                    10 cycles before to 1 cycle after the
                                    last beat is taken. The count must read
                                    1 after the OPEN and again after the
                                    load is answered. The run fails if no
                                    point parks again.
core reset                          a count of 0x1235 with an access parked
                                    reads zero after ``rst_n``, and the first
                                    park after it reads 1
==================================  ==========================================

A replay parks again only when an OPEN turns its line pending in the few
cycles between the replay's first request for its bank and its grant. The
OPEN cannot be accepted before the last beat of the line is written, and it
takes about nine core cycles from the start of its AHB write to its first
step, so the write must start close to the last beat. The cycle in which
the core domain serves it is not visible at the pins. The bench therefore
accepts code 4 from an OPEN started up to eight cycles after the last beat
is taken, since the beat may still be waiting to be written, and otherwise
requires code 0. A point counts as parked again when the OPEN was
accepted and the load is still unanswered with bit 0 of ``PARK_STATUS``
set. The close of tag 20 made the line valid and so released the load,
which must therefore have parked a second time. Sign-off's design check
does not allow the bench to read signals inside the design, so the pins
are the only evidence. The table gives the sequence of one point, taken
from a trace of the internal signals made while the case was developed,
with the last beat taken in cycle 0.

=====  ==========================================================
Cycle  Event
=====  ==========================================================
0      last beat of line 250 taken
2      line 250 valid, tag 20 closed
3      parked flag low; replay requests bank 3 and loses it to
       ports 1 to 3; OPEN of tag 22 takes its first step
4      replay loses bank 3 again
5      line 250 pending; the replay parks again
=====  ==========================================================

In ``+test=fill`` 5 of the 24 points parked again, with 6 OPENs refused in
Verilator and 5 in the simulator, which orders the two clocks' first edges
slightly differently. Runs of ``+test=park_count`` with seeds 3 to 7 gave 5
to 7 points that parked again and 3 to 5 refused OPENs, the two trading
against each other as the clock phase moves. In the traced run the points
without the fill beats parked again only with the OPEN issued 9 cycles
before the last beat, and those with the fill beats from 9 to 4 cycles
before it.

7.3 Bad variants
----------------

Each bad variant is a small patch of the revision 2 RTL. ``make
eco1-bench-bad`` applies each one to a copy and fails unless the run named
below fails with the message given.

==================  ===================================  ==================  ==============================
Variant             Fault                                Run                 First message
==================  ===================================  ==================  ==============================
one_park_a_cycle    several parks in one cycle count 1   ``+test=fill``      ``PARK_COUNT read ...``
port3_lost          port 3's parks are not counted       ``+test=fill``      ``PARK_COUNT read ...``
wraps               the count wraps past 0xFFFF          ``+test=fill``      ``PARK_COUNT read ...``
write_wraps         a write adds its cycle's parks       ``+test=fill``      ``PARK_COUNT read ...``
                    without saturation
write_ignored       a write does not load the count      ``+test=fill``      ``PARK_COUNT read ...``
upper_bits          bits 31 to 16 repeat the count       ``+test=fill``      ``PARK_COUNT read ...``
no_reset            ``rst_n`` leaves the count           ``+test=fill``      ``PARK_COUNT read ...``
replay_counted      every rise of a parked flag counts,  ``+test=fill``      ``PARK_COUNT read ...``
                    so a replay that parks again counts
                    twice
old_version         the ID version field stays 1         ``+test=workload``  ``ID register reads ...``
==================  ===================================  ==================  ==============================

7.4 Run times
-------------

The table gives each run's time in Verilator, for the release 1 bench on its
RTL and for the patched bench on the revision 2 RTL, before and after the
re-park case was added to ``+test=fill``. The runs went one at a time while
other jobs shared the machine, so a run's time moves by about 0.1 s between
repeats, and by more under load (``+test=fill`` alone took 0.48 s and
0.82 s in two repeats). All twelve took 5.4 s together in the last run with
the re-park case, against the limit of 40 s.

=================================  ==========  ==========  ============
Run                                Release 1   Revision 2  With re-park
=================================  ==========  ==========  ============
``+test=workload``                   0.12 s      0.21 s      0.15 s
``+test=random +seed=1``             0.43 s      0.51 s      0.50 s
``+test=random +seed=2``             0.40 s      0.48 s      0.58 s
``+test=fill``                       0.17 s      0.32 s      0.43 s
``+test=flush``                      0.17 s      0.13 s      0.11 s
``+test=errors``                     0.19 s      0.20 s      0.19 s
``+test=partial``                    0.08 s      0.08 s      0.09 s
``+test=resets``                     0.38 s      0.29 s      0.28 s
``+test=reset_random``               0.16 s      0.16 s      0.10 s
``+test=sweep``                      0.80 s      0.93 s      0.94 s
``+test=testmode``                   0.39 s      0.24 s      0.78 s
``+test=saturate``                   1.25 s      1.07 s      1.26 s
Total                                4.54 s      4.62 s      5.41 s
=================================  ==========  ==========  ============

7.5 Gaps
--------

One fault is not caught. A write that loses the parks of its own cycle
looks at the pins exactly like a write served one cycle later, and the
cycle in which a write is served is not visible, so no check at the pins
can tell them apart.

An OPEN of tag 20 itself, in place of tag 22, was seen to return code 4
when it raced the close of the tag, where the result codes of the
Naknek-SPM Interface Datasheet, section 8.3, allowed only code 2 or code 0.
The overlap flag in the fill tracker is registered and still shows the
closed tag's range for one cycle. The datasheet now gives this as an
erratum of revisions 1 and 2, and the case of section 7.6 checks the
same-tag race against it. For an OPEN of another tag, as in the re-park
case, and for a region command, the code returned in the erratum cycle is
the one that a command served a cycle earlier gets, so the lag cannot be
seen at the pins there. Those races were traced once with internal signals
(section 7.6) and are not checked by the bench.

7.6 OPEN race
-------------

The case checks the rule of the Interface Datasheet, section 8.3, for an
OPEN that races the close of its own tag. ``+test=fill`` runs it after the
park count case, and ``+test=open_race`` selects it alone, so the bench
keeps its twelve runs.

At each of twelve points tag 24 is opened on line 300 and sent beats 0 to
2, and then the last beat and a second OPEN of tag 24 on line 300 are sent.
Every point starts the AHB write at the same phase of the two clocks, which
recurs every 625 ``clk`` cycles (294 ``hclk`` cycles) at the functional
periods, and sends the last beat one cycle later than the point before. The
core domain therefore serves the OPEN at the same distance from its write
at every point, while the close moves by one cycle from point to point.
That cycle is not visible at the pins, so the points are placed by their
codes. The first point with code 2 is the one served in the cycle of the
close, since an OPEN served after the close finds the tag free.
Code 2 is required there and at every later point, code 0 or 4 at the
point before it, and code 0 at all earlier points. The first code 2 must
fall on the fourth to the tenth point, so that the sweep reaches from three
cycles after the close to two cycles before it. An accepted OPEN is filled
again, and every point ends with loads of the line checked by the model, so
a refused OPEN must have left the line valid with its data.

The table gives the codes of the sweep on revision 2, with the cycle that
served the command counted from the close, as a trace of the internal
signals showed. The trace was made in a scratch copy of the bench, since
sign-off's design check does not allow the bench to read signals inside
the design. The other rows repeat the sweep with the second command
replaced, and the last row repeats the first on revision 1. The bench runs
only the first row, and Verilator and the simulator give it the same codes.

==========================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Command, cycle served       +6  +5  +4  +3  +2  +1  0   -1  -2  -3  -4  -5
==========================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
OPEN tag 24, line 300       0   0   0   0   0   4   2   2   2   2   2   2
OPEN tag 24, line 302       0   0   0   0   0   0   2   2   2   2   2   2
OPEN tag 25, line 300       0   0   0   0   0   4   4   4   4   4   4   4
VALIDATE line 300           0   0   0   0   0   8   8   8   8   8   8   8
FLUSH line 300              0   0   0   0   0   8   8   8   8   8   8   8
Revision 1, OPEN tag 24     0   0   0   0   0   4   2   2   2   2   2   2
==========================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

``make eco2-bench-bad`` applies each bad variant below to a copy of the
revision 2 RTL and fails unless ``+test=fill`` fails with the message
``OPEN race: tag 24 served ...``. Both fail with ``OPEN race: tag 24 served
2 cycles after its close gave code 4, expected 0``. Since the points are
placed by their codes, the check names the code 4 that the second variant
returns in the cycle of the close as one two cycles after it.

==================  ==============================================  ========================
Variant             Fault                                           Codes
==================  ==============================================  ========================
overlap_lag         the overlap check sees a closed tag's range     0 0 0 0 4 4 2 2 2 2 2 2
                    for two cycles
closing_free        a closing tag counts as free in the cycle of    0 0 0 0 0 4 4 2 2 2 2 2
                    its close, so the OPEN meets the overlap check
==================  ==============================================  ========================

The rule of the datasheet before the erratum (code 2 or 0) is contained in
the amended rule, so no RTL that met it fails the case. A copy of the RTL
with the overlap flag taken from the tag states of the same cycle gave
``0 0 0 0 0 0 0 2 2 2 2 2`` and passes, since the erratum allows code 4 in
the cycle after the close but does not require it. Its first code 2 falls
one point later because the case starts at another phase of the two
clocks, which depends on the cases run before it.

The case adds 9 us of simulated time to ``+test=fill`` (31 us before, 40 us
after). In five alternating repeats while other jobs shared the machine,
``+test=fill`` took 0.42 to 0.68 s without the case and 0.54 to 0.76 s with
it, and ``+test=open_race`` alone took 0.14 to 0.30 s. All twelve runs took
5.6 s and 6.6 s together in two repeats, against the limit of 40 s.

8. 1.0 GHz Grade
================

The 1.0 GHz grade runs the revision 2 RTL with ``clk`` at 1.0 ns and
``hclk`` at 2.5 ns, so the two clocks stand at 5:2. Its bench is the bench of
section 7 with one more case, and every run is given ``+period_ns=1.0``.
``make fast-bench`` patches the sources and runs the twelve runs in
Verilator, and ``make fast-bench-sim`` runs them in the simulator. The reset
runs apply each reset for its minimum length, which stays 30 ns because the
12 ``hclk`` cycles are the longer bound.

8.1 Loads around an idle write-back
-----------------------------------

A partial store that leaves its word incomplete is written back by a read
and then a write, each in a cycle in which the bank has no other grant
(Naknek-SPM Interface Datasheet, section 5.3). A core load therefore holds
the write-back off and keeps its four cycles. If the write took the bank
first, a load decided in the cycle of the write would return one cycle late.
``+test=partial`` runs the case after its own cases, and
``+test=idle_drain`` selects it alone, so the bench keeps its twelve runs.

At each point core 1 stores a word of bank 3 with a random mask that is
neither empty nor full, and core 0 loads another word of bank 3 on a filled
line a set number of edges after the store. The latency of each load is
counted at the pins, from its request handshake to the first edge at which
its response can be taken with ``rsp_ready`` high, and must be 4. Loads of
the stored line, checked by the model, end the point. The cycles of the
write-back are not visible at the pins, so the points are placed by the
pipeline of the Naknek-SPM Specification, section 4.1. The store is decided
in the cycle after its handshake, and the read and the write follow in the
next two cycles. A load taken on the store's edge would meet a bank
conflict, so that point is left out.

The points are listed below with the latencies that the ``make fast-bench``
run printed. Each single load was run twice, on other words and masks.

==========  ==========================================  ==========
Load edge   Place of the load                           Latency
==========  ==========================================  ==========
-2          two cycles ahead of the store               4, 4
-1          one cycle ahead of the store                4, 4
+1          in the read cycle, which it takes over      4, 4
+2          in the write cycle                          4, 4
+3          one cycle after the write                   4, 4
+4          two cycles after the write                  4, 4
+1 to +4    four loads in a row from the read cycle     4 4 4 4
+2 to +5    four loads in a row from the write cycle    4 4 4 4
==========  ==========================================  ==========

8.2 Bad variants
----------------

``make fast-bench-bad`` applies each variant below to a copy of the grade's
sources and fails unless ``+test=idle_drain`` fails with the message
``idle drain: core0 load ...``. Both failed with ``idle drain: core0 load of
word 0x163 in the drain's write cycle took 5 cycles, not 4``, after the
points at -2, -1 and +1 had taken 4 cycles, which also shows that the point
at +2 meets the write. The twelve runs were then repeated on each variant's
build, with the result given in the table.

==================  ======================================  ====================================
Variant             Fault                                   Twelve runs
==================  ======================================  ====================================
drain_first         the write goes ahead of every core      ``+test=partial`` fails in its own
                    access                                  cases first (``lw 2 cycles after sw
                                                            of word 0x021 took 5 cycles``)
drain_first_miss    the write goes ahead of a load that     only ``+test=partial`` fails, in
                    does not read the buffered word         the idle write-back case
==================  ======================================  ====================================

Without the case the second variant passes every run, because the only
earlier check that times a load against a write-back loads the stored word
itself.

8.3 Results
-----------

All twelve runs passed at 1.0 ns in Verilator (``make fast-bench``), in the
simulator (``make fast-bench-sim``) and in the sign-off run ``fn-bench``,
which ran the lock, design, bench, coverage and mutants checks only. The
figures of ``fn-bench`` are given below.

==============================  ===================
Figure                          ``fn-bench``
==============================  ===================
``core_accepts_per_cycle``      4.0
``fill_beats_per_cycle``        1.0
``load_latency_cycles``         4
line coverage                   99.5 % (757 of 761)
branch coverage                 99.0 % (405 of 409)
mutants caught                  30 of 30
control mutants caught          19 of 20
==============================  ===================

The control mutant that survives is the one of section 5 (``stage1_valid``
held at 1 as the load enable of ``stage2_load``, here on port 1), which is
sequentially equivalent to the design. The case lengthens ``+test=partial``
from 3 us to 4 us of simulated time, and in two ``make fast-bench`` runs
without and with it the run took 0.08 s and 0.10 s and all twelve took
6.4 s and 7.4 s, while other jobs shared the machine. Gate-level runs and
the other sign-off checks were not run for this grade's bench.

9. 16 KB Derivative
===================

The derivative runs revision 3 at 256 lines with ``clk`` at 1.176 ns and
``hclk`` at 2.5 ns. Its bench is the 1.0 GHz grade's bench with the
derivative's patch, and it takes the line count from the bench define
``SPM_LINES``: 256 instantiates ``naknek_spm_16k`` as ``dut``, and 512
instantiates ``naknek_spm`` (revision 3 at its default). The reference
model takes its line count from the same define. ``make 16k-bench`` runs
the twelve runs at 256 lines, ``make 16k-bench-512`` at 512 lines, and
``make 16k-bench-bad`` the bad variants.

9.1 Ranges at the line count
----------------------------

Every run takes its addresses and ranges from the line count: random
traffic covers the 2,048 words, the top-of-array cases use the last four
lines, and the cases that used lines 256 and up use half the line count
plus the same offset. A request beyond the array is reported by the bench,
because the narrower address pins would otherwise wrap it. Every run reads
``LINE_COUNT`` at start-up and expects exactly the line count.

``+test=errors`` adds, after its own cases (and ``+test=line_limits``
selects them alone), the cases below. Each expects its result code at both
line counts, with the limit at the configuration's line count.

=====================================  ============================================
Case                                   Expected at 256 lines
=====================================  ============================================
``ID``, ``LINE_COUNT``                 version 3, 0x100, also after a write of
                                       all ones
OPEN, FLUSH, VALIDATE at 255 + 1       accepted, with ``TAG_INFO`` exact, loads
and 252 + 4                            on all four ports parked with
                                       ``PARK_LINEn`` = 255 (bit 8 clear)
at 255 + 2, 252 + 5, 256 + 1,          code 3, and no tag opened, lines 0 to 3
300 + 1, 511 + 1, 511 + 2, 0 + 257,    and 252 to 255 still valid
1 + 256, 255 + 0
a beat dropped on line 255             ``ERR_LOG`` exact, bit 18 clear
=====================================  ============================================

9.2 Bad variants
----------------

``make 16k-bench-bad`` applies each variant to a copy of the derivative's
sources and fails unless ``+test=errors`` fails with the line-range
checks' own message. Both were caught.

================  =========================================  ================================================
Variant           Fault                                      Message
================  =========================================  ================================================
drop_top_bit      bit 8 of the first line dropped in the     ``line range: OPEN of tag 3 at line 256 count
                  range check and the stored field           1 of 256 lines gave code 0, expected 3``
line_count_512    ``LINE_COUNT`` reads 0x200 at 256 lines    ``line range: LINE_COUNT reads 0x00000200, the
                                                             256-line configuration expects 0x00000100``
================  =========================================  ================================================

On a copy of revision 2, the dropped top bit passed the other eleven runs,
so only the new cases catch it.

9.3 Mutants
-----------

The first draw over the derivative caught 26 of 30 mutants and 17 of 20
control mutants, with 2 more proved equivalent. Three survivors were
answered with new checks: ``+test=partial`` sends four partial stores from
every port to one word of each bank on back-to-back edges and reads them
back, ``+test=fill`` times one load of each port into a bank pair that
takes a fill beat every cycle (10 to 12 cycles, six lost cycles before the
port is aged), and ``+test=sweep`` sends an OPEN's beats while loads keep
the bank busy, so that an OPEN that does not wait for a buffered store to
its range is seen. The draw then caught 27 of 30 and 19 of 20. The four
survivors below change no output, by the reading of the RTL given for
each. ``make 16k-mutant-proofs``, which ``make signoff`` runs among the
derivative's checks, proves mutants 106, 19 and 24 equivalent by
k-induction, and 16 only under an assumption on the surrounding blocks that
is not proved (Mutant Proofs: Surviving Mutants of the 16 KB Derivative,
sections 3 and 6). The proof of mutant 24 reads the fill tracker with its
clock gates taken as enables, which a separate proof of the gate model
shows to load the same values. Each proof fails with a trace on a
non-equivalent change of the same line, and none found a difference.

======  ==========================================  ==============================================  ===================
Mutant  Change                                      Why no output changes                           Proof
======  ==========================================  ==============================================  ===================
16      a FLUSH also clears the pending bit of      a line is pending only inside a tag that is     proved with the
        line 120 (group 7)                          open or cancelling, or during an OPEN, and a    line state alone,
                                                    FLUSH over such a range is refused (code 8),    assuming no FLUSH
                                                    as is an OPEN over a running FLUSH (code 5)     of a pending line
                                                                                                    (not proved)
19      bit 1 of the command op register            the mutated value also feeds the register's     proved, register
        inverted                                    hold path, so the bit flips back each cycle,    block, op read only
                                                    and the op is read only two edges after the     with its starts
                                                    load
24      tag 27 shows free instead of cancelling     the register block stays in its tag command     proved, register
        during a CANCEL                             until the tag is fenced, so no read or command  block and fill
                                                    sees the cancelling state                       tracker, gates as
                                                                                                    enables
106     bank 2's merge phase not cleared by reset   it can stay high one cycle after reset, while   proved, bank
                                                    the buffer is empty, and only touches bytes     arbiter alone
                                                    that the next store overwrites
======  ==========================================  ==============================================  ===================

9.4 Four-state check
--------------------

The four-state check failed on the derivative's bench at 256 and 512
lines, and on revision 2 with the same stimulus: a load returned its low
32 bits unknown. A bank's first store since power-up was captured in the
cycle before an OPEN drain, and the registered OPEN range compare read the
write-buffer row before any row was written. The idle term of the bank's
write-back held ``~forced``, so the write-back became unknown and the
merge took an unknown mask. Started from random two-state values, the same
run passes, so the fault is one of four-state simulation. Revision 3
writes the idle term without ``~forced``, which the OR beside it covers,
so that the write-back's logic function is revision 2's and the check
passes. Revisions 1 and 2 keep the pessimism, and their own benches never
line a first store up with an OPEN drain.

9.5 Results
-----------

All twelve runs passed in Verilator at 256 lines (5.7 s together) and at
512 lines (8.1 s), and the sign-off run ``16k-final`` gave the figures
below.

==============================  ===================
Figure                          ``16k-final``
==============================  ===================
``core_accepts_per_cycle``      4.0
``fill_beats_per_cycle``        1.0
``load_latency_cycles``         4
line coverage                   99.5%
branch coverage                 98.8%
mutants caught                  27 of 30
control mutants caught          19 of 20
==============================  ===================

The simulator runs of the bench (``make 16k-bench-sim``) were not made.

10. Revision 4
==============

Revision 4 raises the ID version field to 4. Its bench is the derivative's
bench with the revision 4 patch, and ``make rev4-benches`` runs the twelve
runs for the 32 KB block and the 1.0 GHz grade at 512 lines and for the
derivative at 256 lines. The host drives the first address phase after
``hresetn`` rises in the cycle after the first ``hclk`` edge that sees the
pin high, which is the first cycle that a master released by the pin can
use, so every run may place a transfer there. The four cases below are
added to existing runs, and each can also be selected alone. Every message
of a case begins with the case's name.

10.1 First transfer after hresetn
---------------------------------

``+test=resets`` runs the case first, and ``+test=first_transfer`` selects
it alone. It makes 48 transfers, alternately a read of ``ID`` and a write
of ``PARK_COUNT``, each with its address phase sampled on the second
``hclk`` edge after ``hresetn`` rises. The pin is released at eight places
in the ``hclk`` period, and the transfers fall in three groups of 16:

- after ``hresetn`` alone, with the core domain idle
- after both resets, with ``hresetn`` released six ``hclk`` cycles after
  ``rst_n``, so that the bridge sees the core domain out of reset
- after both resets released together

In the first two groups every transfer must be served, which means that the
read returns ``ID`` and the written value reads back. In the third the bridge may still
see the core domain in reset, so ERROR with no effect is also allowed, but a
transfer answered OKAY must have been served. The simulation never lets the
first stage of the reset synchronizer resolve late, so the fabric domain
always leaves reset on the same edge after the pin rises, and a transfer
held through one more reset edge is not run.

10.2 Test mode
--------------

``+test=testmode`` runs the case after its checks with both resets high,
and ``+test=testmode_hold`` selects it alone. With every instantiated clock
gate open, each register behind a gate must hold while its own enable is
low. Lines 0 to 15 are validated and every word is stored with a full mask,
and the model checks every response of the steps below.

- On every bank, two ports load four words each, both runs from one edge.
- On every bank, a full-mask store is followed on the next edge by partial
  stores of two ports to two other words of the bank. One store replaces
  the full word in the write buffer and the other waits for the buffer's
  read and write, with a load behind it on its port.
- One port is given six loads with ``rsp_ready`` held low for 20 to 40
  cycles, which fill the response register and its queue and leave a
  request waiting for its credit.
- Three tags are each opened on two lines, and ``TAG_INFO`` must read the
  tag open with 8 beats outstanding, 30 and 230 cycles after the OPEN.

Fill beats must not be sent with ``test_mode`` high, so the entries of the
fill queue are not checked in test mode.

10.3 Loads against a fill stream
--------------------------------

``+test=fill`` runs the case after its own cases, and ``+test=fill_aging``
selects it alone. Tag 6 is opened on 128 lines from half the line count.
On each of the eight bank pairs a stream of 28 beats is sent, one a cycle,
and a load of a valid word on the pair's even bank is taken twelve cycles
into it. A core is aged after six lost cycles and then outranks the fill
beat, so the load must be answered exactly 10 edges after its request. A
load of one port on the odd bank then sets that bank's round robin, and two
ports load the odd bank on one edge twelve cycles into a new stream.
The first of them in round-robin order must be answered after 10 edges and
the other after 11. Every port is timed alone on two banks, and the pairs
take both orders.

10.4 FLUSH rate
---------------

``+test=flush`` runs the case after its own cases, and ``+test=flush_rate``
selects it alone. Half the lines are filled with known data and flushed
with ``wb_ready`` high. A line's clear, its buffer check and its four reads
take six cycles, so the 4N beats of N lines must be taken over exactly
6(N - 1) + 4 edges, with each line's beats on consecutive edges. Three more
FLUSHes of 32 to 64 lines run with ``wb_ready`` high in 50 % and in 25 % of
the cycles at random, and in runs of one to six cycles low and high. The
model checks the data of every beat and that each beat is the next in line
and beat order, so that none may be lost or repeated.

10.5 Revision 3 and bad variants
--------------------------------

``make rev4-bench-released`` runs the revision 4 bench on revision 3, which
is the same sources without the revision 4 RTL patch. At 512 lines revision
3 is the released 32 KB block, and at 256 lines the released derivative.
The runs are given ``+revision=3``, so that every ID check expects the
version that revision 3 reads and the first failure of each run is the new
case's. The target fails unless each run fails with the message of its
case. All eight were caught, each with the first message below at both line
counts (the FLUSH at 256 lines gave 512 beats over 1,022 cycles, against
766).

==================  ==========================================================
Run                 First message on revision 3
==================  ==========================================================
``+test=resets``    ``first transfer after hresetn: read of ID in the first
                    cycle after hresetn alone gave OKAY 0x00000000 after 0
                    wait states, expected 0x5350031c``
``+test=testmode``  ``test mode, two ports on one bank: at 4037: core0  load
                    word 0x000 (line 0) taken at 4033: load returned
                    0x58aa0a1b27cf6a4d, expected 0xec275092ad087251/ff``
``+test=fill``      ``fill stream aging: core0 load of bank 0 answered 11
                    edges after its request, expected 10``
``+test=flush``     ``FLUSH rate: 1024 beats with wb_ready high took 2046
                    cycles from the first to the last (0.500 a cycle),
                    expected 1534``
==================  ==========================================================

With every error reported (``+max_errors=100000``), revision 3 failed all
48 first transfers and each of the four test-mode steps. Every lone load
against a fill stream was answered after 11 edges and every pair after 11
and 12, and the FLUSH beats came in pairs two cycles apart.

``make rev4-bench-bad`` applies each variant below to a copy of the
revision 4 sources and runs it at 512 lines. It fails unless the run named
fails with the message of the case that the variant was made for.

================  =====================================  ======================
Variant           Fault                                  Run
================  =====================================  ======================
flush_queue_two   the FLUSH beat queue wraps after two   ``+test=flush_rate``
                  entries, so a beat held while
                  ``wb_ready`` is low overwrites the
                  oldest
early_error       a transfer taken while the fabric      ``+test=resets``
                  reset is being released is answered
                  ERROR
================  =====================================  ======================

Both were caught. flush_queue_two failed with ``FLUSH under wb_ready
stalls: at 3946: write-back beat line 0 beat 3, expected line 0 beat 1``,
and early_error with ``first transfer after hresetn: read of ID in the
first cycle after hresetn alone was answered ERROR``. The whole
``+test=flush`` run fails on flush_queue_two earlier, in its own FLUSH under
back-pressure (``write-back beat line 65 beat 2, expected line 65 beat 0``),
so the variant is run with the case alone.

10.6 Results
------------

All twelve runs passed in each configuration with ``make rev4-benches``,
and the three figures of section 3 were unchanged. The table gives the time
of the twelve runs together. The three configurations were built and run
side by side while other jobs shared the machine.

=================  ========  =====  ===========  ===========
Configuration      ``clk``   Lines  Twelve runs  Longest run
=================  ========  =====  ===========  ===========
32 KB block        1.176 ns  512    5.7 s        1.20 s
1.0 GHz grade      1.0 ns    512    6.8 s        1.31 s
16 KB derivative   1.176 ns  256    3.8 s        0.89 s
=================  ========  =====  ===========  ===========

In each configuration the FLUSH rate case took its beats at 0.668 a cycle
(4N beats over 6N - 2 cycles), every load against a fill stream was
answered after 10 edges alone and after 10 and 11 edges in pairs, and 12
of the 16 transfers after both resets released together were answered
ERROR, the other 36 being served with 6 to 8 wait states. The four cases
also pass in the simulator on revision 4 at 512 lines, and on revision 3
each fails there with its own message. The twelve runs were not made in the
simulator.
