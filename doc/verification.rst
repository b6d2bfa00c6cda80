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
                                            reopened tag taking a stale repeat
``+test=flush``                             FLUSH under write-back
                                            back-pressure with stores every
                                            cycle, VALIDATE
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
                                            length, swept over every cycle of
                                            a register access, with an access
                                            in the first allowed cycle after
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
                                            work with both resets high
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
clock gate is open and the entry at ``queue_tail`` is written at every
edge, and that entry is free until an enqueue overwrites it.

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
