.. ==========================================================================
.. release_1_4.rst
.. Release run of commit 20725df, releases 1.0 to 1.4
.. ==========================================================================

==========================================
Release 1.4: the 16 KB Derivative Released
==========================================

1. Run
======

Release 1.4 is commit 20725df. ``make signoff SIGNOFF_FLAGS=--release`` ran
on a clean checkout of that commit with an empty build folder (run
``release-1.4``). It started at 17:39:18 and ended at 20:46:33, after 3
hours 7 minutes. It rebuilt releases 1.0 to 1.3 and the derivative
``naknek_spm_16k``, ran the sign-off command with the release bars on all
five configurations, and ran every project check of each. The parts of the run went side by side as their
inputs allowed, with one sign-off run at a time under a file lock, and the
layout stages kept their pinned thread counts (four threads, eight for the
router).

The sign-off command gave SIGNOFF PASS with the release bars on all five
configurations. Its verdict lines are listed below, in the order in which
the runs took the lock.

.. code-block:: text

   SIGNOFF PASS naknek_spm_16k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naknek_spm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naknek_spm_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naknek_spm-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS naknek_spm-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run passed its lock check (the derivative's with the new outline goal
and cells ceiling) and its record check (18 of 18 items) against
runs/signoff.csv. The project's own row in ``signoff/pending``, the
derivative's tile check, is not a key of the sign-off command, so
``--release`` does not judge it: the derivative's run gave SIGNOFF PASS
with the release bars, and its lock check read "0 pending rows are not on
the locked list". The row stays open, and the derivative is not signed off
in full (section 4).

2. Parts and Wall Times
=======================

``make signoff`` printed the table below at its end. A part's time runs
from its start to its end, and a sign-off part's includes its wait for the
lock. The sign-off runs themselves took the times in the second table, read
from their output folders.

.. code-block:: text

   signoff: parts, wall time and start
   base-layout        PASS    453 s  17:39:21
   base-signoff       PASS   3825 s  17:46:54
   base-checks        PASS    292 s  18:50:39
   eco1-layout        PASS    190 s  17:46:54
   eco1-signoff       PASS   7741 s  17:50:04
   eco1-checks        PASS   2511 s  19:59:05
   eco2-layout        PASS    441 s  17:50:04
   eco2-estimate      PASS    231 s  19:59:05
   eco2-signoff       PASS   9520 s  17:57:25
   eco2-checks        PASS    628 s  20:36:05
   fast               PASS   6578 s  17:39:21
   fast-checks        PASS    386 s  19:28:59
   derivative         FAIL   2531 s  17:39:21
   derivative-checks  PASS   3320 s  18:21:32
   released           PASS      2 s  19:28:59
   abstract-pins      PASS      3 s  19:35:25

=====================  ========  ========  ========
Configuration          Start     End       Minutes
=====================  ========  ========  ========
``naknek_spm_16k``     17:46:35  18:15:43  29
``naknek_spm``         18:16:19  18:49:54  34
``naknek_spm_fast``    18:50:40  19:23:18  33
``naknek_spm-eco1``    19:24:15  19:58:13  34
``naknek_spm-eco2``    19:59:06  20:35:08  36
=====================  ========  ========  ========

Every layout was built in the first 18 minutes (release 1.0, the fast
grade and the derivative side by side in 7 to 8, then ECO 1 in 3 and ECO 2
in 7 after it), so the five sign-off runs followed one another with no
gap. The run took 3
hours 7 minutes, of which the sign-off runs took 2 hours 48 minutes in
turn; in the serial order the base grade's part alone had taken more than
5 hours under load (run ``make-signoff-2``). Fourteen minutes after the
last sign-off run its last part, ECO 2's checks, ended. The fast grade's
part and the derivative's include their layouts, their sign-off runs and
the grade's checks. From its layout to its sign-off run, the derivative
waited no time for the lock, release 1.0 29 minutes, the fast grade 63,
ECO 1 94 and ECO 2 102.

3. Final DEFs
=============

Every final DEF came out with its recorded SHA-256, and ``make
check-released`` compared all five with signoff/released.sha256, which
gained the derivative's line for this release, and failed its changed copy
of release 1.0's layout, as it must.

=======  ====================  ===================================================================
Release  Configuration         Final DEF SHA-256
=======  ====================  ===================================================================
1.0      ``naknek_spm``        fdeffb616bc84c63234efd76a61be6c739ce24a85057975b37625dc44c0004bb
1.1      ``naknek_spm-eco1``   73dfde31a632887e1cb17762961c10be9da5b3f6b48f8c923484da88b4f4caa5
1.2      ``naknek_spm-eco2``   850c1bc4f8b26edf776d72359d2493649f3d6e109f167b8b92daf38de2c8c4c5
1.3      ``naknek_spm_fast``   5314fface71bdf032fcf1c9f6535d27d77ff96e2527b5c11b04a4d1b267d229f
1.4      ``naknek_spm_16k``    e622282f2eac44343ce69163915077626a642ff17b74c8ad6c2c2ae8886763d2
=======  ====================  ===================================================================

The derivative's final DEF is the layout of ``16k-6`` that ``16k-final``
signed off, so the figures of the derivative are those of the 16 KB
Derivative record, section 4.5, and the sign-off figures of releases 1.0 to
1.3 equal those of run ``release-1.3``.

4. Project Checks
=================

Every project check passed on every layout but the derivative's tile
check. The checks of each part are listed below with what they showed.

==================  ====================================================================
Part                Checks and results
==================  ====================================================================
base-checks         floorplan and routed checks (the turned macro, the grown outline
                    and the SLVT copy failed as they must), views with the abstract,
                    SDC, model and tile checks, four-state check, scan shift and its
                    broken chain, slack correlation, RC fit, the 32 KB mutant proof
                    (``stuck`` proved, ``advance`` failed), buffer census
eco1-checks         ECO 1's routed checks, scan shift, four-state check, ``eco1-eq``
                    (both proofs equivalent; the bad case from both resets not
                    equivalent at ``hrdata[8]`` after 525 s), views with the abstract
                    equal to release 1.0's, mark proof, bad bench variants, repair
                    demonstration
eco2-estimate       estimate from ECO 1's sign-off extraction and power
eco2-checks         ECO 2's routed checks, scan shift, equivalence against ECO 1 and its
                    bad copy, views, census, Vt twins (0 of 44 pairs differ; the moved
                    copy 44 of 44), bad bench variants
fast                the grade's floorplan, routed, views, four-state, scan, correlation,
                    RC fit, census bad case and routed equivalence checks
fast-checks         ``make fast-bench-bad``: both bad variants caught
abstract-pins       the fast grade's 1,015 pins equal to release 1.0's; the moved copy
                    failed 1,015 of 1,015
derivative          the same grade checks as the fast grade; all passed but ``views``,
                    whose tile check failed (below)
derivative-checks   bad variants caught (``drop_top_bit``, ``line_count_512``), the
                    512-line bench, revision 3 proved equal to revision 2 and the
                    altered copy found different, the proofs of the four surviving
                    mutants (4 of 4 proved, 4 of 4 bad twins failed, 4 of 4 covers
                    reached, 1,843 s)
released            five final DEFs equal to their sums; the changed copy failed
==================  ====================================================================

The derivative's tile check failed as it has since its first views, on the
R0 tile at the check's margin, and the loop stopped there. The failing
lines are below.

.. code-block:: text

   tile_smoke: wire length 1296.256 um, 0 violations, 0 open nets, route 0.5 s
     detour: a_over_last is 220.904 um long for 148.856 um across the copy
   tile_smoke: FAIL
   signoff: views failed

The mutant proofs ran in the form of commit 20725df, with mutant 24 on the
clocked wrapper (752 s) and mutant 16 at 713 s, both under the 900 s
limit. A later commit reads the fill tracker with its gates as enables for
mutant 24 (Mutant Proofs: Surviving Mutants of the 16 KB Derivative,
section 6).

The sign-off figures of every configuration equal those of its earlier
runs (``release-1.3`` and ``make-signoff-2`` for releases 1.0 to 1.2,
``fast-clean`` for the fast grade, ``16k-clean-2`` for the derivative), but
for the RTL simulation time and the control mutants: the draw caught 20 of
20 on ECO 1, ECO 2 and the fast grade, where the draws of ``make-signoff-2``
and ``fast-clean`` caught 19 of 20. The table below gives the main figures.

====================  =======  =======  =========  ===========  ========  =========
Configuration         Setup    Hold     Area um2   Wire length  Power     Die um2
                      ps       ps                  um           mW
====================  =======  =======  =========  ===========  ========  =========
``naknek_spm``        +63.4    +13.4    8,841      737,879      74.63     38,582.6
``naknek_spm-eco1``   +63.5    +13.2    8,863      740,811      74.65     38,582.6
``naknek_spm-eco2``   +28.1    +8.7     8,683      741,304      74.51     38,582.6
``naknek_spm_fast``   +53.3    +11.1    8,912      730,875      87.62     38,582.6
``naknek_spm_16k``    +151.0   +11.9    7,268      563,267      74.68     24,699.7
====================  =======  =======  =========  ===========  ========  =========

5. Failed or Unchecked
======================

- The derivative's tile check failed, so the derivative part and ``make
  signoff`` as a whole ended with make's error status. Its row stays in
  ``signoff/pending`` with three attempts, its best figure and its cause
  (16 KB Derivative: Trial, Freeze and Closure, section 4.3), and the
  derivative is not signed off in full.
- ``--release`` does not judge the project's own pending row; the sign-off
  command passed the derivative with the release bars while the row is
  open.
- The run was not made with ``--record``, so runs/signoff.csv keeps the
  rows of the runs that wrote them.
- The assumption of mutant 16's proof on the surrounding blocks is not
  proved.
- Antenna, rebuilt views, levels and faults were not applicable on every
  configuration, and frozen on the three that freeze nothing.
- ``make gds`` redraws the three routed pictures in doc/img, and the
  redrawn files differ byte for byte from the committed ones. The layouts
  behind them are equal, and the pictures were not compared further.
- The landing checks were not run on commit 20725df itself. They passed 19
  of 19 on commit ef358f1 after it (17.1 minutes with nothing else
  running), whose build steps differ from 20725df's only in the mutant
  proofs, which CI does not run, and on commit 4b4232c before it.
