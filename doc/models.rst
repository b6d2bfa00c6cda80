.. ==========================================================================
.. models.rst
.. Naknek-SPM protocol models and their results
.. ==========================================================================

===========================
Naknek-SPM Protocol Models
===========================

1. Models
=========

Two Murphi models check the rules of the line state, the fill tracker, the
core ports and the bank write buffers before their RTL is written. Both are
run by rumur through ``make model`` (make fragment ``mk/model.mk``), which
builds each verifier with 4 threads and fails on any error, crash or a run
longer than 300 s. Logs and verifiers are placed in ``build/models/``.

``models/spm_messages.m`` works on messages. Each step is one whole event:
a core access and its decision, a tag command, a beat sent by the gather
engine, a beat taken or written, one step of a FLUSH or VALIDATE, a
write-back or a core reset. The gather engine and its wire are outside the
block, so beats on the wire survive CANCEL, RELEASE, a new OPEN and
``rst_n``, and they can be sent twice.

``models/spm_pipeline.m`` works cycle by cycle. One rule is one ``clk``
cycle, with the inputs of that cycle (two core requests, one fill beat, one
register command) as its parameters. Every decision reads the state at the
start of the cycle and every update takes effect at its end, as registers
do. It holds the line state, the per-bank write buffer with merge, forced
write-back and load forwarding, the bank arbiter, the fill intake and the
region engine.

2. Sizes
========

The sizes below are the smallest at which the requests collide.

=========================  ==================  ===========================
Item                       Message model       Pipeline model
=========================  ==================  ===========================
lines                      2                   2 on the same banks
beats a line               2                   2, one bank each
core ports                 2, symmetric        2 (port 1 loads only)
tags                       2, symmetric        1, on line 0
core word                  1 a line            1 a beat, 2 byte lanes
write buffers              1 a line            1 a bank
fill intake                1 beat              2 beats
beats on the wire          2                   1 a cycle
region                     1 or 2 lines        line 0
aging threshold            none                2 cycles
=========================  ==================  ===========================

Data values are small codes: 0 after reset, 1 and 2 for stores, 3 for fill
data. In the pipeline model stores to line 0 alternate 1 and 2, so a lost or
stale store shows. Line 1 stays valid and only serves to load the buffers
and keep the banks busy, and its data is not tracked.

3. Properties
=============

Each model checks the properties below. A failed ``assert`` is reported
with its message, and rumur's liveness properties are checked from every
reachable state.

=============  ===============================================================
Class          Checks
=============  ===============================================================
ownership      a line is never valid and pending; a pending line belongs to
               exactly one open or cancelling tag, or to an OPEN under way;
               open ranges never overlap; a fill beat is written only into a
               pending line of its own tag and transfer; a store never sits
               in a buffer while the line's tag is open
data           a load returns the last store or fill data of its word
               (buffer bytes forwarded over the SRAM word); the written-back
               data of a FLUSH holds every store decided before the clear;
               a failed access returns zero data
counting       a tag's outstanding count equals the clear arrival bits of its
               range; an open tag always has a beat outstanding or waiting
               to be written
order          one request register per port, so a parked access holds the
               later requests; at most one response a port per cycle
deadlock       every parked access can end; the fill intake can drain; an
               OPEN or FLUSH waits at most 3 cycles on the buffers and a
               FLUSH read at most 4 cycles for its bank (pipeline model)
=============  ===============================================================

4. Results
==========

The final run gave the figures below, with 4 threads on one machine.

==================  ==========  =============  ========  ======
Model               States      Rules fired    Time (s)  Errors
==================  ==========  =============  ========  ======
spm_messages        4,342,256   33,520,267     118       0
spm_pipeline        1,484,253   37,837,008     154       0
==================  ==========  =============  ========  ======

5. Left Out
===========

The models were cut to run in under five minutes. The following are not
covered:

- the AHB bridge, the mailbox and ``hresetn``; tag and region commands are
  taken as atomic register writes from the host, one at a time;
- the error log and its codes, the done bits and the status registers;
- response back-pressure (``rsp_ready`` low) and the return-path stages;
  responses are taken at once;
- ``NUM_TAGS``, range checks for count zero or a range past line 511, and
  RELEASE_ALL, which acts as RELEASE on every fenced tag;
- in the message model, the fill intake holds one beat, both ports store
  the same value, and the order of responses is held by the single request
  register rather than checked with sequence numbers;
- in the pipeline model, a single tag, regions of one line, core reset, a
  full-width fill beat per pair (one bank stands for a pair), the
  write-back port stalling, and the aging of requesters other than the
  FLUSH read; port 0 stores only to word 0 of line 0 and to line 1.

6. Decisions
============

The models depend on the rules below, and the RTL follows them.

#. A line becomes valid at a fill write only when all four arrival bits are
   set and no other accepted beat of the line is still waiting to be
   written. Beats written in the same cycle count together.
#. Arrival bits stay set after a line becomes valid. Only OPEN, CANCEL (for
   lines that are not valid) and ``rst_n`` clear them.
#. A tag closes when its outstanding count is zero and none of its beats is
   waiting to be written. A cancelling tag never closes and becomes fenced.
#. The buffer wait of an OPEN (step 2) and of a FLUSH starts in the cycle
   after the clear, so that it sees a store decided in the clear's cycle.
#. Per bank the order is: a write-back that an OPEN or FLUSH waits on (both
   of its cycles), an aged requester (FLUSH, then fill, then the cores), a
   fill beat, the cores in round-robin order, a FLUSH read, and a write-back
   in an otherwise idle cycle.
#. Every core access takes its bank's grant and is decided in the cycle in
   which it is granted, a store that merges into the buffer or fills an
   empty one included. A store that meets a partial entry of another word
   is not granted. Its turn reads the old word, and the store is decided in
   a later cycle in which it is granted.
#. The word read for a partial write-back is merged into the buffer in the
   next cycle, which leaves a full word there. The full word is written in
   a cycle in which the bank has no other grant or an OPEN or FLUSH waits on
   it, or together with a store to another word, which takes its place. This
   keeps one partial store every two cycles. A store to the word in the
   buffer merges into it whenever it is granted.
#. Accepted beats are written in the order of acceptance from a queue of
   four, and only the oldest requests its bank pair, so a beat that waits
   for its pair holds back later beats. ``fill_ready`` is high while the
   queue and the intake register together hold fewer than four beats.
#. The host opens a closed tag again only after the gather engine has
   confirmed that no beat of the completed transfer, a repeat included, is
   on its way (counterexample M1).

The pipeline model holds other forms of decisions 5 to 8, in which the
second cycle of a write-back ranks first, a store into the buffer is decided
without a grant, and the intake holds two beats and writes either one, so
the merged write-back that gives way, the grant of buffered stores and the
in-order queue of four are checked by neither model.

7. Counterexamples
==================

Counterexample M1 was found in the message model with the datasheet as
written. The others were found with one rule weakened to its naive reading,
and show why the datasheet wording, or a decision of section 6, must be
followed exactly. Every one of them is a testbench case.

====  =====================================  ================================
Case  Sequence                               Fix
====  =====================================  ================================
M1    tag 0 completes on line 0 while a      host rule of decision 9
      repeat of its beat 1 lags; tag 0 is
      opened again on line 0 and the
      repeat is accepted as new data
M2    CANCEL clears line 0 while beat 0 is   CANCEL waits for accepted beats
      accepted but unwritten; the beat is    (datasheet section 8.3)
      then written into a cleared line
P1    a store is decided on line 0 in the    decision 4
      cycle of OPEN step 1; a buffer check
      in that cycle misses it and the tag
      opens with the store buffered
P2    beat 0 and its copy one cycle later    arrival bit and count updated at
      both pass when arrival bits are set    acceptance (datasheet 6.1)
      at the write; the count reaches zero
      with beat 1 missing and the tag hangs
P3    beat 0 waits behind a bank 0           decision 1
      write-back, beat 1 is written; with
      arrival bits alone the line turns
      valid before beat 0 is written
P4    a store is decided on line 0 in the    decision 4
      cycle of the FLUSH clear; the FLUSH
      reads at once and misses it
P5    steady loads on bank 0 from both       decision 5
      ports; the buffer an OPEN waits on
      never gets an idle cycle
====  =====================================  ================================
