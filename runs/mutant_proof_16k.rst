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
``NAME_mutant``. An instance-specific mutant is selected inside the copy by
its generate index. The copies are listed below.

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
asserts at every solver step that the outputs of the scope are equal. The
clock toggles at every step (``clocked.py`` writes the wrapper), and the
solver runs with multiclock on, so the clock gates are the testbench model
of the kit cell as in the 32 KB proof. Each miter asserts invariants along
with the outputs, so they are proved and not assumed, and each has a cover
task that reaches a difference inside the copies.

The scopes are listed below.

======  =====================================  ============================================
Number  Scope                                  Outputs compared
======  =====================================  ============================================
16      ``spm_line_state`` alone               all three read ports
19      ``spm_regs`` alone                     all, ``cmd_op`` only while ``tag_start``
                                               and ``region_validate`` only while
                                               ``region_start`` is high
24      ``spm_regs`` and ``spm_fill_tracker``  every output of the pair to the rest of the
        connected as in the core               core
106     ``spm_bank_arbiter`` with ``BANK=2``   all, ``sram_wdata`` only on an SRAM write
======  =====================================  ============================================

Mutant 24 needs the register block in scope, because the argument rests on
the register block holding its tag command, and its tag field, until the
fill tracker reports the command done.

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

The invariants of each miter are listed below.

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

The tasks run SBY in prove mode on smtbmc (k-induction). The arbiter, the
register block and the line state use Yices at depths 8, 8 and 4. The
register block with the fill tracker uses Z3 at depth 4, because Yices did
not finish its first induction step in 15 minutes. The tools were Yosys
0.69+post with its built-in ``read_slang`` and SBY v0.68.

6. Results
==========

``make 16k-mutant-proofs`` writes the copies, runs each good task, its bad
twin and the cover tasks with a limit of ``MUTANT_16K_LIMIT`` seconds each,
and fails unless every good task ends in a k-induction proof, every bad
twin in a trace on which an output differs, and every cover is reached. The
full run with a limit of 240 s took 873 s and failed (make exit 2). Its
lines are listed below.

=================  =======  ========  =====================================
Task               Exit     Time      Result
=================  =======  ========  =====================================
``merge_unreset``  0        9 s       PASS, induction at step 7
``merge_never``    2        6 s       FAIL, trace, ``same_sram_write`` and
                                      ``same_sram_wdata`` at step 1
``op_flips``       0        2 s       PASS, induction at step 7
``op_inverted``    2        3 s       FAIL, trace, ``same_region_start``
                                      at step 5
``cancel_free``    124      240 s     time-out, base case passed to step 3,
                                      induction undecided
``cancel_open``    2        63 s      FAIL, trace, ``same_accept`` and
                                      ``same_fill_ready`` at step 3
``flush_clears``   124      240 s     time-out, induction passed, base case
                                      unfinished at step 3
``flush_sets``     124      240 s     time-out, no trace
``merge_cover``    0        2 s       2 of 2 covers reached
``op_cover``       0        1 s       2 of 2 covers reached
``cancel_cover``   0        13 s      2 of 2 covers reached
``flush_cover``    0        40 s      1 of 1 cover reached
=================  =======  ========  =====================================

Mutants 106 and 19 are proved equivalent. Mutants 24 and 16 are not
decided within the limit, so the target fails as it must. The line state
pair was then run by hand with a limit of 600 s
(``sby -f -d build/16k/formal_16k/long_TASK
tests/cases/mutant_16k/mutant_proofs.sby TASK``), with the outcome below.

================  =======  ========  =========================================
Task              Exit     Time      Result
================  =======  ========  =========================================
``flush_clears``  0        574 s     PASS, induction passed after 187 s
``flush_sets``    2        281 s     FAIL, trace, ``same_port_pending`` at
                                     step 1
================  =======  ========  =========================================

Mutant 16 is therefore equivalent under the assumption of section 3 on the
surrounding blocks, which is not proved. Restricted to the two decided
pairs (``MUTANT_16K_PAIRS`` and ``MUTANT_16K_COVERS`` set on the command
line), the target passed in 28 s (exit 0). With ``MUTANT_16K_BROKEN=op_flips``
the good copy of mutant 19 is written from its bad twin, and the target
failed in 10 s (make exit 2) with the line below.

.. code-block:: text

   op_flips         exit 2       3 s  DONE (FAIL, rc=2)
   mutant-proofs: op_flips not proved equivalent

In the ``merge_never`` trace bank 2 never enters its merge phase, so a
partial write-back writes its buffer bytes as a whole word at once.
``op_inverted`` reaches DECIDE of a region command with the op inverted and
starts or refuses it the other way. In ``cancel_open`` tag 27 is open again
after its CANCEL is accepted, so a fill beat for it is accepted and queued.

The line state proof of mutant 16 first failed at step 1 with a FLUSH and
an OPEN walk of line 120 in the same cycle. The design keeps the pending bit
that the OPEN sets, and the mutant clears it. The assumption now also
excludes that cycle, which the register block prevents with code 5.

7. Not Checked
==============

The items below were not checked.

- Mutant 24 is not proved. ``cancel_free`` was undecided in induction at
  limits of 240 s, 420 s (Z3) and 900 s (Yices, an earlier version of the
  miter without the handshake invariants).
- The line state pair needs about ten minutes. The target's limit was
  raised to 900 s a task for ``make signoff``, so that the pair can finish
  there; the time-out of mutant 24 then costs 900 s, and the target still
  fails on it.
- The assumptions of mutants 19 and 16 on the surrounding blocks are read
  from the RTL and not proved. A proof of mutant 16 with the register block,
  fill tracker and region engine in scope was not attempted.
- The proofs are on the RTL with the testbench's model of the clock gate
  cell, not on a netlist.
