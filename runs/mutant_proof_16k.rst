.. ==========================================================================
.. mutant_proof_16k.rst
.. Equivalence proofs of the derivative's surviving mutants
.. ==========================================================================

========================================================
Mutant Proofs: Surviving Mutants of the 16 KB Derivative
========================================================

1. Design under Proof
=====================

The sign-off mutants check over ``naknek_spm_16k`` leaves four mutants
alive. Each was run through a sequential equivalence proof against the
derivative's patched RTL (``make 16k-src``), with a second, non-equivalent
change of the same line (the bad twin) run through the same proof to see it
fail. ``tests/cases/mutant_16k/mutate.py`` writes both copies of the module
into ``build/16k/formal_16k/mutants`` with the module renamed to
``NAME_mutant``, and ``enabled.py`` writes the fill tracker copies of
mutant 24 into ``build/16k/formal_16k/enabled`` (section 2). An
instance-specific mutant is selected inside the copy by its generate index.
The copies are listed below.

======  ==============  ======================================  =========================================  ==================
Number  Copy            Module and instance                     Change                                     Bad twin
======  ==============  ======================================  =========================================  ==================
16      flush_clears    ``spm_line_state``, group 7, line 8     a FLUSH of line 120 also clears its        ``flush_sets``:
                        (line 120)                              pending bit                                the region write
                                                                                                           sets it
19      op_flips        ``spm_regs``, ``op[1]``                 ``op[1]`` read inverted by every reader,   ``op_inverted``:
                                                                the hold path included                     loaded inverted
                                                                                                           only
24      cancel_free     ``spm_fill_tracker``, ``gen_tag[27]``   a CANCEL sets tag 27 free instead of       ``cancel_open``:
                                                                cancelling                                 sets it open
106     merge_unreset   ``spm_bank_arbiter``, bank 2            ``merge_phase`` follows the write-back     ``merge_never``:
                                                                read also during reset                     never set
======  ==============  ======================================  =========================================  ==================

The copy of mutant 19 keeps ``op`` as the value that the readers see. The
bit is then loaded inverted and flips at every edge without a load, which is
the same behaviour as the inverted register output feeding its own hold
multiplexer.

2. Scopes and Miters
====================

Every miter drives the design and the mutant from the same inputs and
asserts at every solver step that the outputs of the scope are equal. Each
miter asserts invariants along with the outputs, so they are proved and not
assumed, and each has a cover task that reaches a difference inside the
copies.

The scopes are listed below.

======  =====================================  ============================================  ===============
Number  Scope                                  Outputs compared                              Clocking
======  =====================================  ============================================  ===============
16      ``spm_line_state`` alone               all three read ports                          clocked wrapper
19      ``spm_regs`` alone                     all, ``cmd_op`` only while ``tag_start``      clocked wrapper
                                               and ``region_validate`` only while
                                               ``region_start`` is high
24      ``spm_regs`` and ``spm_fill_tracker``  every output of the pair to the rest of the   enabled copies
        connected as in the core               core
106     ``spm_bank_arbiter`` with ``BANK=2``   all, ``sram_wdata`` only on an SRAM write     clocked wrapper
======  =====================================  ============================================  ===============

Mutant 24 needs the register block in scope, because the argument rests on
the register block holding its tag command, and its tag field, until the
fill tracker reports the command done.

With the clocked wrapper, the clock toggles at every step (``clocked.py``
writes the wrapper) and the solver runs with multiclock on, so the clock
gates are the testbench model of the kit cell as in the 32 KB proof.

The fill tracker of mutant 24 is instead read as an enabled copy. In both
the design and the mutant, ``enabled.py`` moves every register behind an
``spm_clock_gate`` onto ``clk`` with the gate output as its enable, and the
gate is read as ``enable | test_enable`` (``clock_enable.v``). Every
register is then on one clock, so the task runs without multiclock at one
solver step per cycle. The lemma ``gate_enable`` proves the change exact. A
register behind the kit cell model and a register on ``clk`` loaded when
``enable | test_enable`` is high hold the same value at every step of the
multiclock model, for any enable, test enable and data. Its bad twin
``gate_ignored`` drops the test enable from the second register and must
fail, and ``gate_cover`` reaches a load through the gate by each enable.

3. Assumptions
==============

Inputs other than those below are free at every step, ``reset`` and
``clock_gate_test`` included. The assumptions are listed below.

======  ==================================  =====================================================
Number  Assumption                          Justification
======  ==================================  =====================================================
all     one start state                     every register and clock gate latch of both copies
                                            starts from the same arbitrary value
19      reset at the first edge             as in the 32 KB proof, so that ``state`` starts at
                                            IDLE
24      start state agrees with the         the four handshake invariants of section 4 hold in
        sequencer handshake                 the start state, as they do after any reset, and are
                                            then proved for every later step
19      ``cmd_op`` read only with           every read of ``cmd_op`` in ``spm_fill_tracker``
        ``cmd_start``                       (the result code and the four command starts) is
                                            qualified by ``cmd_start``, and ``spm_region_engine``
                                            reads ``start_validate`` only under ``start``. Read
                                            from the RTL, not proved
106     SRAM data pins read only on a       the macro model writes ``wd_in`` only with ``ce_in``
        write                               and ``we_in`` high, and ``sram_wdata`` has no other
                                            reader in ``naknek_spm``
16      no FLUSH of line 120 while it is    a line is pending only inside a tag that is open or
        pending or being opened             cancelling, or during an OPEN. The register block
                                            refuses a FLUSH over such a range (code 8) and an
                                            OPEN over a running FLUSH (code 5). Not proved
======  ==================================  =====================================================

4. Invariants
=============

The invariants of each miter are listed below. Those of mutant 24 are now
asserted from the first step on, where the start state assumption makes
them hold, rather than from the second.

======  ====================  =======================================================
Number  Assertion             Statement
======  ====================  =======================================================
106     ``alike_*``           ``buffer_valid``, ``buffer_row``, ``in_open_range``,
                              ``core_aged_seen``, ``pointer`` and ``forward`` are equal
106     ``merge_reset``       ``merge_phase`` differs only as 1 in the mutant while
                              the buffer is empty
106     ``bytes_unread``      buffer mask and data differ only while the buffer is
                              empty and no load is forwarded
106     ``gate_unread``       the buffer clock gate latch differs only while the
                              buffer is empty
19      ``alike_*``           every register other than ``op`` is equal
19      ``op_bit``            ``op`` differs at most in bit 1
19      ``op_loaded``,        bit 1 differs in CHECK and is equal in DECIDE
        ``op_decide``
24      ``sequence_*``,       the tag sequencer is busy only while the register block
        ``command_held``      waits in its TAG state with no done pending, and the
                              register block waits only while the sequencer is busy
                              or reports done
24      ``alike_*``           every register of both blocks is equal except the state
                              of tag 27 and the registered tag overlap
24      ``tag_cancel``        tag 27 differs only as cancelling in the design and
                              free in the mutant, during a CANCEL of tag 27
24      ``overlap_unread``    the tag overlap differs only while the register block
                              is in TAG or IDLE. It has no reset, so it can also
                              differ after a reset edge
16      ``alike_groups``      every group's valid, pending and arrival bits and clock
                              gate latch are equal
======  ====================  =======================================================

5. Engine and Depth
===================

The tasks run SBY in prove mode on smtbmc (k-induction) with Yices. The
arbiter, the register block and the line state run at depths 8, 8 and 4 on
the clocked wrapper, with Yices in its incremental mode. Mutant 24 runs at
depth 4 (four cycles) on the enabled copies, with Yices restarted for every
check (``smtbmc yices -- --noincr``). Its cover task skips the first two
steps. The gate lemma runs at depth 6 on the clocked wrapper. The tools were
Yosys 0.69+post with its built-in ``read_slang`` and SBY v0.68.

The induction step of mutant 24 is an equivalence check of two large
copies, and it is easy only when the solver can merge the copies. A
non-incremental Yices substitutes the asserted equalities between the
registers of the two copies, after which the copies are one term. On the
clocked wrapper every register is a choice between its sampled input and
its held value, so there are no equalities between plain variables to
substitute. The runs that led to this are listed below, each the first
induction step of ``cancel_free`` unless stated, run by hand with
``yosys-smtbmc`` on the model that SBY wrote.

===========================================  ========================  ===========================
Formulation                                  Solver                    Result
===========================================  ========================  ===========================
clocked wrapper, as recorded before          Yices, incremental        undecided at 300 s (step 3)
clocked wrapper, invariants from step 0      Yices, incremental        undecided at 180 s
clocked wrapper, invariants from step 0      Yices, ``--noincr``       undecided at 240 s
enabled copies, depth 2                      Yices, incremental        base case and induction
                                                                       undecided at 300 s
enabled copies, depth 2                      Yices, ``--noincr``       base case and induction
                                                                       passed, 11 s each
enabled copies, ``cancel_cover``             Yices, ``--noincr``       undecided at 600 s (step 1)
enabled copies, ``cancel_cover`` from        Yices, ``--noincr``       both covers reached, 15 s
step 2
===========================================  ========================  ===========================

The cover task stalled on showing that the tag overlap cannot differ one
step after an equal start, which is the equivalence question itself.
Neither difference can be reached before step 2, so the first two steps are
skipped (``skip 2``). The line state pair was also tried on enabled copies
and did not finish its first step in 600 s with ``--noincr`` nor in 90 s
incrementally (induction alone, by hand), so it stays on the clocked
wrapper.

6. Results
==========

``make 16k-mutant-proofs`` writes the copies, runs each good task, its bad
twin, the gate lemma and its bad twin, and the cover tasks with a limit of
``MUTANT_16K_LIMIT`` seconds each (900 s). It fails unless every good task
and the lemma end in a k-induction proof, every bad twin in a trace on
which an output differs, and every cover is reached. The full run took
952 s and passed (make exit 0). Its lines are listed below.

=================  =======  ========  =====================================
Task               Exit     Time      Result
=================  =======  ========  =====================================
``merge_unreset``  0        6 s       PASS
``merge_never``    2        4 s       FAIL, trace
``op_flips``       0        2 s       PASS
``op_inverted``    2        2 s       FAIL, trace
``cancel_free``    0        34 s      PASS, induction at step 3 after
                                      8 s, base case 29 s
``cancel_open``    2        59 s      FAIL, trace, ``tag_cancel`` at step
                                      1, ``same_accept`` at step 2
``flush_clears``   0        510 s     PASS, induction after 152 s, base
                                      case 493 s
``flush_sets``     2        258 s     FAIL, trace
``gate_enable``    0        1 s       PASS, induction at step 5
``gate_ignored``   2        0 s       FAIL, trace, ``same_q`` at step 1
``merge_cover``    0        2 s       2 of 2 covers reached
``op_cover``       0        1 s       2 of 2 covers reached
``cancel_cover``   0        17 s      2 of 2 covers reached at step 2
``flush_cover``    0        39 s      1 of 1 cover reached
``gate_cover``     0        1 s       2 of 2 covers reached at step 1
=================  =======  ========  =====================================

The last line of the run is below.

.. code-block:: text

   mutant-proofs: 5 of 5 proved, 5 of 5 bad twins failed, 5 of 5 covers reached, 952 s

Mutants 106, 19 and 24 are proved equivalent. Mutant 16 is proved only
under the assumption of section 3 on the surrounding blocks. With
``MUTANT_16K_BROKEN=cancel_free`` and the pair of mutant 24 alone on the
command line, the good copy is written from its bad twin and the target
failed in 141 s (make exit 2) with the lines below.

.. code-block:: text

   cancel_free      exit 2      75 s  DONE (FAIL, rc=2)
   cancel_open      exit 2      64 s  DONE (FAIL, rc=2)
   mutant-proofs: cancel_free not proved equivalent

In the ``cancel_open`` trace a CANCEL of tag 27 is decided at the first
step. The mutant's tag 27 is then open while the design's is cancelling,
which breaks ``tag_cancel``, and a fill beat for tag 27 taken in the same
cycle is accepted by the mutant and dropped by the design (``same_accept``
at the next step). In ``merge_never`` bank 2 never enters its merge phase,
so a partial write-back writes its buffer bytes as a whole word at once.
``op_inverted`` reaches DECIDE of a region command with the op inverted and
starts or refuses it the other way. ``flush_sets`` sets the pending bit of
line 120 on a region write, which a port reads at once.

The same target, run again on the committed files beside the release run,
took 998 s and passed with the same verdicts (``cancel_free`` 49 s,
``flush_clears`` 551 s).

The release run ``release-1.4`` (commit 20725df) ran the target as ``make
signoff`` does, before the fill tracker's copies took their clock gates as
enables. Mutant 24 was then proved on the clocked wrapper, with the
invariants checked from the second step, and the whole target passed in
1,843 s. Its proofs of mutants 24 and 16 took 752 s and 713 s, within the
900 s limit but near it, which is why the enabled copies replaced the
clocked ones for mutant 24.

.. code-block:: text

   cancel_free      exit 0     752 s  DONE (PASS, rc=0)
   flush_clears     exit 0     713 s  DONE (PASS, rc=0)
   mutant-proofs: 4 of 4 proved, 4 of 4 bad twins failed, 4 of 4 covers reached, 1843 s

7. Not Checked
==============

The items below were not checked.

- The assumption of mutant 16 is not proved. It rests on a line being
  pending only while a tag over it is open or cancelling, or during an
  OPEN. The step that frees a tag after its last beat clears the pending
  bits only because every line of the range has then completed, and that
  follows from the tag's outstanding count equalling the beats still
  missing from the arrival bits of its range. A k-induction proof over the
  register block, fill tracker, region engine and line state would need
  that count as an invariant over up to 256 lines. It was not attempted.
- The assumption of mutant 19 on the surrounding blocks is read from the
  RTL and not proved.
- The line state pair needs about 510 s of the 900 s limit, and its enabled
  form was slower (section 5).
- The proof of mutant 24 is on enabled copies of the fill tracker. That
  they load the same values as the gated registers rests on
  ``gate_enable``, which checks one register with free enable, test enable
  and data, and on ``enabled.py`` moving every gated register (the script
  fails if a gate has no register or a register stays on another clock).
- The proofs are on the RTL with the testbench's model of the clock gate
  cell, not on a netlist.
