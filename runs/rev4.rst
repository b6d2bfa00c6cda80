.. ==========================================================================
.. rev4.rst
.. Revision 4 repair, its tests, layouts and sign-off runs
.. ==========================================================================

=========================================
Revision 4: Repair of Four RTL Defects
=========================================

1. Defects and Repair
=====================

Four rules of the Naknek-SPM Interface Datasheet were broken by every
released configuration (revisions 1 to 3, the 32 KB block, the fast grade
and the 16 KB derivative). Each was seen at the block's ports in
simulation. Revision 4 (rev4/rtl.patch, on revision 3) repairs their
causes, and its own testbench patch (rev4/tb.patch) adds a test for each.
The table below gives each rule, what the released RTL did, its cause and
the repair.

=========================  ==================================  ==================================  ==================================
Rule                       Released RTL                        Cause                               Repair
=========================  ==================================  ==================================  ==================================
First transfer after       a transfer whose address phase      the bridge is held in reset by the  the bridge takes such an address
``hresetn`` is taken       came at the second or third         two-flop synchronizer for two or    phase, holds it with wait states
(10.2)                     ``hclk`` edge after the release     three edges and keeps ``hreadyout`` for at most one more reset edge and
                           completed OKAY with no wait state   high there, never evaluating the    serves it once the reset ends
                           and was never performed             transfer
Test mode defined for      loads returned another word, a      registers behind instantiated       each such register holds on its
loads, stores and          partial store answered with         clock gates had no enable of their  own enable: the core ports'
registers (2.1)            ``rsp_error``, a queued response    own, and test mode opens every gate request fields and response queue,
                           was overwritten, ``TAG_INFO`` read                                      the fill queue and the tag entries
                           2,047 beats outstanding
Every requester served     an aged core lost a seventh cycle   the arbiters register the ports'    the ports give a second flag after
within eight cycles (9)    to a fill beat, the second of two   aged flag before it holds off the   five lost cycles, and the arbiters
                           aged cores waited to its ninth      fill, so the core wins a cycle      register that one
                                                               late
FLUSH rate with            one line in eight cycles (0.506     a read was allowed only while       up to four reads in flight, and a
``wb_ready`` high (7)      beats a cycle)                      fewer than two beats were in        three-entry beat queue holds every
                                                               flight, and a beat is in flight     beat in flight while ``wb_ready``
                                                               for four cycles                     is low: four beats in six cycles
=========================  ==================================  ==================================  ==================================

The bench patch also changes the reset test, which had hidden the first
defect. The host model waited 5.5 ``hclk`` periods after ``hresetn`` rose
before it drove any transfer, and the sweep of both resets together stepped
every second ``hclk`` cycle of the register access.

2. Tests Before the Repair
==========================

Each new test was run on the released RTL by ``make rev4-bench-released``:
the revision 4 bench on revision 3 without rev4/rtl.patch, at 512 lines
(the released 32 KB block's behaviour) and at 256 lines (the released
derivative), with the ID check told to expect version 3. Every case failed
with its own message, as listed below, and the same runs pass on
revision 4.

.. code-block:: text

   first_transfer_512   CAUGHT  BENCH FAIL: first transfer after hresetn: read of ID in the first cycle
                                after hresetn alone gave OKAY 0x00000000 after 0 wait states
   testmode_512         CAUGHT  BENCH FAIL: test mode, two ports on one bank: ... load word 0x000 (line 0)
                                ... returned 0x58aa0a1b27cf6a4d
   aging_512            CAUGHT  BENCH FAIL: fill stream aging: core0 load of bank 0 answered 11 edges
                                after its request, expected 10
   flush_rate_512       CAUGHT  BENCH FAIL: FLUSH rate: 1024 beats with wb_ready high took 2046 cycles
                                from the first to the last (0.500 a cycle), expected 1534
   first_transfer_256   CAUGHT  (as at 512 lines)
   testmode_256         CAUGHT  (as at 512 lines)
   aging_256            CAUGHT  (as at 512 lines)
   flush_rate_256       CAUGHT  BENCH FAIL: FLUSH rate: 512 beats with wb_ready high took 1022 cycles
                                from the first to the last (0.501 a cycle), expected 766

The reset test itself was also made whole. The host model now drives the
first transfer in the first ``hclk`` cycle after ``hresetn`` rises, and
the sweep of both resets together covers every ``hclk`` cycle of the
register access (Naknek-SPM Verification, section 10).

3. Layouts
==========

Each configuration was laid out by a new run of its grade's flow on
revision 4, with the grade's settings, constraints and frozen outline
unchanged (``make rev4-gds``, ``make rev4-fast-gds``, ``make
rev4-16k-gds``). No ECO was made: the beat queue and the enables touch
the arbitration and port paths of every bank, which a patch of the routed
databases would have rebuilt in any case. Four rounds were run, the
changes between them coming from the reviews and checks named below.
Slack is at SS in ``func`` and hold at FF, in ps.

==============  =================================  ===========  ===========  ===========
Run             Layout and extraction              32 KB        Fast grade   Derivative
==============  =================================  ===========  ===========  ===========
``rev4-1``      first patch, router's extraction   +39.0        +17.1        +134.1
``rev4-quick``  ``rev4-1``, sign-off timing groups +62.2        +31.1        not run
``rev4-2``      review fixes, router's extraction  +27.4        +28.1        +43.5
``rev4-3``      census fix, router's extraction    +27.4        +31.0        +34.9
``rev4-record`` ``rev4-3``, sign-off (record run)  +47.7        +39.8        +59.4
==============  =================================  ===========  ===========  ===========

The first patch (``rev4-1``) met timing in every configuration. The
review of the patch (Design Review, rows 35 to 38) then found a held
first transfer that a late synchronizer resolution could still drop and a
stale aged flag, and asked for ``rsp_ready`` and the fill checks to be
kept off the queue entries' selects. The second patch (``rev4-2``) mends
all three. On the derivative the routed repair then acted (674 cells),
and the buffer census of the grade failed:

.. code-block:: text

   buffer_census: 2 hold cells at addr_in, ce_in or we_in pins, where they delay
   the arbitration path too (the grade sets sram_hold_on_branches), first hold6767
   at u_spm.gen_bank[5].u_sram.gen_macro.u_macro/addr_in[3]

A copy of the tree stage with the pin nets printed showed that the two
buffers were there before the branch repair. The router's setup repair
also pads hold (16 endpoints, 28 buffers in the tree stage), and it had
split the select's output net to bank 5's address pin. In the grades that
set ``sram_hold_on_branches``, the tree and routed repair stages now take
such buffers off the SRAM pin nets before the branch repair (10 in the
derivative's tree stage), and keep the pin net of a shared driver too.
Run ``rev4-3`` rebuilt all three layouts: the 32 KB block came out with
the same final DEF, and both grades' censuses passed with their bad copies
failing. Synthesis and floorplan figures of the final layouts are below,
against the releases they replace.

==========================  ======================  ======================  ======================
Figure                      32 KB (1.0 / rev. 4)    Fast (1.3 / rev. 4)     Derivative (1.4 / 4)
==========================  ======================  ======================  ======================
Synthesized cells           51,236 / 52,584         53,586 / 56,624         41,116 / 42,741
Placed cells                61,412 / 64,648         64,687 / 66,708         51,852 / 55,325
Starting utilization        51.98% / 52.70%         52.42% / 53.74%         52.26% / 53.52%
Final utilization           54.4% / 55.91%          55.0% / 55.95%          56.29% / 58.37%
Sign-off setup, hold        +63.4, +13.4 /          +53.3, +11.1 /          +151.0, +11.9 /
                            +47.7, +12.1            +39.8, +13.1            +59.4, +15.3
Standard-cell area um2      8,841 / 9,255           8,912 / 9,270           7,268 / 7,755
Wire length um              737,879 / 758,890       730,875 / 750,872       563,267 / 580,421
Power mW (TT, estimate)     74.63 / 76.21           87.62 / 87.89           74.68 / 76.23
==========================  ======================  ======================  ======================

The starting utilization of revision 4 misses the outline's 52% within
0.5 points in all three configurations, because the locked die areas keep
the outlines frozen with revision 1 and revision 3. The floorplan checks
keep their targets and fail on it, and the three misses are listed in
signoff/pending. The derivative's sign-off setup fell from +151.0 to
+59.4 ps. Its worst path is now the bounded crossing from the mailbox's
request address to ``PARK_COUNT`` (a ``set_max_delay`` path), followed by
the tag entries' new enables (the arriving beat's tag to a tag's
outstanding count, +64.0 ps), which revision 4 added to hold those entries
in test mode. The worst paths of the 32 KB block are the port request
fields' clock gates (+47.7 ps), and those of the fast grade the
``wb_ready`` input to the FLUSH engine's state (+39.8 ps).

.. code-block:: text

   naknek_spm_16k-rev4   0.0594  u_spm.u_mailbox.request_addr[5] -> u_spm.u_regs.park_count[6]  (path delay)
                         0.0640  u_spm.u_fill_tracker.arrival_tag[4] -> u_spm.u_fill_tracker.gen_tag[5].outstanding[10]
   naknek_spm-rev4       0.0477  gen_port[3].u_port.request_addr[3] -> clockgate$_623
   naknek_spm_fast-rev4  0.0398  wb_ready -> u_region_engine.state[1]

4. Release Run
==============

Run ``release-1.5`` ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 23117d0 (06:38:49 to 08:31). The checkout had been made
empty at commit 8631f2e, whose first ``make signoff`` (05:49) built the
three layouts and stopped at the sign-off command, which refuses
``--release`` together with ``--record``. The record rows were then
written by run ``rev4-record`` and the checkout moved to 23117d0, whose
changes leave every layout stage's inputs as they were, so no stage ran
again. The three final DEFs equal those of the working build:

.. code-block:: text

   fc366d89...  build/rev4/base/pnr/naknek_spm.final.def
   59bc3f30...  build/rev4/fast/pnr/naknek_spm.final.def
   5e602883...  build/rev4/16k/pnr/naknek_spm_16k.final.def

The sign-off command gave SIGNOFF PASS with the release bars on all three,
each with its record check (18 of 18 items) passing:

.. code-block:: text

   SIGNOFF PASS naknek_spm_16k-rev4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naknek_spm-rev4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naknek_spm_fast-rev4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff: parts, wall time and start
   rev4-base          FAIL   4560 s  06:38:49
   rev4-fast          FAIL   6731 s  06:38:49
   rev4-16k           FAIL   2065 s  06:38:49
   rev4-released      PASS   1803 s  06:38:49
   rev4-abstract-pins FAIL      4 s  08:31:00

The parts failed on project checks, listed below. Every other check of each
part passed.

=====================  ====================================================================
Part                   Failed checks
=====================  ====================================================================
``rev4-base``          ``correlate``: 97.6% within 30 ps and a WNS gap of +11.9 ps, but the
                       global-route setup margin of 30 ps under a loss of 35.7 ps;
                       ``buffer-census-bad``, whose SRAM pin case the 32 KB block does not
                       set (``make rev4-buffer-census`` passed after the run, 3,953 hold
                       buffers, 0 unclassified, and make signoff now runs that)
``rev4-fast``          ``correlate``: 87.1% within 30 ps (at least 90%), WNS gap -12.2 ps,
                       global-route margin of 45 ps under a loss of 56.2 ps
``rev4-16k``           ``views``: the tile check, a_over_last 220.904 um for 148.856 um, as
                       for release 1.4
``rev4-abstract-pins`` the fast grade's abstract pins differ from the 32 KB block's, from
                       ``clk`` and ``core0_req_mask[0]`` on
=====================  ====================================================================

The floorplan and routed checks reported the starting utilization open on
each configuration, as listed in signoff/pending. ``rev4-released`` gave
8 of 8 cases caught on the released RTL and both bad variants caught.

5. Failed or Unchecked
======================

- The starting utilization, both flow results of the fast grade, the
  global-route margin of the 32 KB block, the derivative's tile check and
  the abstract pin comparison fail and stand in signoff/pending. The
  margins and the RC table were not refitted for revision 4, and no layout
  run was made after the release run.
- The derivative's four surviving mutants are those of release 1.4. Their
  proofs were made on revision 3 and were not run again on revision 4,
  whose fill tracker and arbiter changed.
- The late release of the fabric reset synchronizer, a third or fourth
  aged core of one bank, and the fill queue in test mode are not checked by
  the bench.
- The Integration Notes' figures are those of releases 1.0 to 1.4 and were
  not measured again on revision 4.
