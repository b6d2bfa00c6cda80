.. ==========================================================================
.. mutant_proof.rst
.. Sequential equivalence proof of the stage 2 enable mutant
.. ==========================================================================

=============================================
Mutant Proof: Stage 2 Enable of the Core Port
=============================================

1. Design under Proof
=====================

The response pipeline of ``spm_core_port`` loads ``stage2_load`` and
``stage2_error`` from stage 1 while ``stage1_valid`` is high. The sign-off
mutants check of runs ``full3`` and ``full4`` left one mutant alive in
``gen_port[1].u_port``, in which this enable is held at 1 and stage 2 loads
at every edge. The run below proves that mutant sequentially equivalent to
the design. A second mutant of the same line, which is not equivalent, is
run through the same proof to see it fail.

Both mutant copies are written from ``rtl/spm_core_port.v`` by
``tests/cases/mutant_stage2_enable/mutate.py``, which renames the module to
``spm_core_port_mutant`` and changes line 194 alone. The copies are placed in
``build/formal/mutants`` and are not kept in the repository. They are listed
below.

=======  ===================  ==============
Mutant   Enable of line 194   Expected
=======  ===================  ==============
stuck    ``1'b1``             equivalent
advance  ``advance``          not equivalent
=======  ===================  ==============

The proof is made on the module with every input free, so it holds for all
four port instances, whatever the arbiters and the line state do.

2. Miter
========

``spm_core_port_miter.sv`` drives the design and the mutant from the same
inputs and asserts at every solver step that each of the 15 outputs is equal
in both copies: ``req_ready``, ``rsp_valid``, ``rsp_rdata``, ``rsp_error``,
``bank_request``, ``bank_select``, ``row``, ``write``, ``mask``, ``wdata``,
``aged``, ``line``, ``return_load``, ``return_bank`` and ``parked``. An output
is compared whether or not its valid is high, so ``rsp_rdata`` must also
agree while ``rsp_valid`` is low.

The two clock gates are the kit's ``ICGx1_ASAP7_75t_R`` as modelled for the
testbench (``tb/asap7_cells.v``), with an enable latch that is transparent
while the clock is low. The solver runs with multiclock on, so a gated
register loads only at an edge of its gated clock, as in the block.

The assumptions of the proof are listed below. After the first edge no
input is constrained, and ``reset`` and ``clock_gate_test`` are free at every
step. Resets during operation and the test mode with both clock gates open
are therefore covered, and no guarantee of the Naknek-SPM Interface Datasheet
on the core port's environment is needed.

========================  ====================================================
Assumption                Extent
========================  ====================================================
One start state           every register of both copies, the three queue
                          entries and the two clock gate latches start from
                          the same arbitrary value
Reset at the first edge   ``reset`` is high before the first rising edge
Toggling clock            ``clk`` changes at every step in the default tasks
                          (``spm_core_port_clocked.v``), and is a free input
                          in the free clock tasks
========================  ====================================================

The registers with a reset also start alike. Otherwise the design would not
even match itself, because a request left over from before the reset can
advance at the first edge and load ``stage1_bank``, which has no reset and
drives ``return_bank``.

3. Invariants
=============

Induction needs the miter's reachable states to be described, so the miter
asserts the invariants below along with the outputs. They are proved, not
assumed. The bookkeeping ones are about the design alone, and the others
relate the two copies.

==================  ==========================================================
Assertion           Statement
==================  ==========================================================
``queue_range``     ``queue_head`` and ``queue_tail`` are at most 2
``queue_tail``      ``queue_tail`` equals ``queue_head + queue_count``
                    modulo 3
``credit_count``    ``outstanding`` equals the count of valid stage 1, stage
                    2, response register and queue entries, and is at most 4
``credit_bound``    ``credit_ok`` is high only while ``outstanding`` is
                    below 4
``alike_*``         every register other than stage 2 and the queue entries,
                    and both clock gate latches, are equal in both copies
``stage2_unread``   when stage 2 differs, ``stage2_valid`` is low and the
                    queue is empty
``stage1_reset``    when stage 1 differs from the mutant's stage 2 while
                    ``stage1_valid`` is low, ``stage2_valid`` is low and the
                    queue is empty
``entry_held``      a queue entry that holds a response is equal in both
                    copies
==================  ==========================================================

A cover task (``stuck_cover``) reaches three differences inside the copies,
so a pass cannot come from the two copies being alike register by register.
Stage 2 differs at step 1, while ``stage1_valid`` is high at step 7, and a
queue entry differs at step 3. An unreachable cover in a trial copy of the
miter (stage 2 differing while ``stage2_valid`` is high) made the task fail.

4. Engine and Depth
===================

The proof runs SBY in prove mode on smtbmc with z3 (k-induction), at a depth
of 20 steps. With the toggling clock a cycle takes two steps, so the base
case covers ten cycles from reset. Induction succeeded at step 19, that is
over one step from any state that meets the assertions. Memories are encoded
as registers (``--nomem``) because with the array encoding z3 stalled for
over two minutes on a single base case step. ``--keep-going`` lets a failing
base case go on and report each assertion that fails.

The tools were Yosys 0.69+post with its built-in ``read_slang``, SBY v0.68,
Z3 4.13.3 and ABC 1.01.

5. Results
==========

``make mutant-proof`` runs the tasks ``stuck``, ``advance`` and
``stuck_cover``, and fails unless ``stuck`` ends in a k-induction proof,
``advance`` in a trace on which an output differs, and every cover is
reached. It took 22 s. ``make mutant-proof-free-clock`` runs the same pair
with the clock left free, and the PDR tasks were run by hand with
``sby -f -d build/formal/TASK tests/cases/mutant_stage2_enable/mutant_proof.sby
TASK``. The outcomes are listed below.

======================  =======  ==========  ========  =====================  =======
Task                    Mutant   Clock       Engine    Result                 Time
======================  =======  ==========  ========  =====================  =======
``stuck``               stuck    toggling    smtbmc    PASS                   10 s
``advance``             advance  toggling    smtbmc    FAIL, trace            6 s
``stuck_cover``         stuck    toggling    smtbmc    3 of 3 covers reached  1 s
``stuck_free_clock``    stuck    free        smtbmc    PASS                   444 s
``advance_free_clock``  advance  free        smtbmc    FAIL, trace            256 s
``stuck_pdr``           stuck    toggling    abc pdr   PASS                   163 s
``advance_pdr``         advance  toggling    abc pdr   FAIL, no trace         17 s
======================  =======  ==========  ========  =====================  =======

The stuck mutant is equivalent to the design, both with the toggling clock
and with a free clock, and PDR, which needs no depth, proves the same miter.
The advance mutant fails at step 11 in both clock models.

The ``stuck`` run ended as follows.

.. code-block:: text

   engine_0.induction: ##   0:00:00  Trying induction in step 20..
   engine_0.induction: ##   0:00:00  Trying induction in step 19..
   engine_0.induction: ##   0:00:03  Temporal induction successful.
   engine_0.basecase: ##   0:00:10  Status: passed
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The ``advance`` run ended as follows.

.. code-block:: text

   engine_0.basecase: ##   0:00:01  Assert failed in spm_core_port_clocked.u_miter: same_rsp_error
   engine_0.basecase: ##   0:00:01  Assert failed in spm_core_port_clocked.u_miter: same_rsp_rdata
   summary:   failed assertion spm_core_port_clocked.u_miter.same_rsp_error at spm_core_port_miter.sv:220.9-220.77 step 11
   summary:   failed assertion spm_core_port_clocked.u_miter.same_rsp_rdata at spm_core_port_miter.sv:219.9-219.77 step 11
   DONE (FAIL, rc=2)

In the trace (``build/formal/advance/engine_0/trace1.vcd``) one load is taken
at the third edge and fails at once at the fourth, because its line is
neither valid nor pending. No request follows, so the advance mutant keeps
its old stage 2 while the design loads the error into it. At step 11 the
design shows ``rsp_error`` high with ``rsp_rdata`` zero, and the mutant shows
``rsp_error`` low with other data. The invariants ``stage2_unread`` and
``stage1_reset`` fail two steps earlier, at step 9.

6. Remarks on the Argument
==========================

The written argument for the mutant holds, but two cases that it does not
mention had to be covered.

- Stage 1 also loads during reset, when a request decides in the reset
  cycle, and ``stage1_valid`` then stays low. After that reset the mutant's
  stage 2 differs from the design's until the next response passes stage 1.
  The reset has emptied the queue and the response register, so nothing
  reads the difference.
- In test mode the queue clock gate is open, and the entry at ``queue_tail``
  is written at every edge, also while ``stage2_valid`` is low. The mutant
  can then write other data into that entry than the design. The entry is
  free at that time and is written again by the enqueue that fills it.

7. Not Checked
==============

The items below were not checked by this run.

- The proof is on the RTL with the testbench's model of the clock gate cell,
  not on the synthesized or routed netlist or the kit's own cell model.
- PDR found the failure of the advance mutant (output asserted in frame 9),
  but ``yosys-witness`` stopped with an assertion error while converting its
  witness, so the task ended in ERROR and gave no trace. PDR therefore only
  cross-checks the pass, and the pass and fail pair rests on smtbmc.
- The free clock pair takes about twelve minutes and is not part of
  ``make mutant-proof``.
