.. ==========================================================================
.. release_1_0.rst
.. Release run of commit 1c1493f with the hand-off views
.. ==========================================================================

=====================================================
Release 1.0: Sign-off and Hand-off Views
=====================================================

1. Run
======

Release 1.0 is commit 1c1493f. ``make signoff SIGNOFF_FLAGS=--release`` ran
on a clean checkout of that commit with an empty build folder (run
``release-1.0``). It synthesized, laid out and signed off the block, ran the
sign-off command with the release bars, and then ran every project check,
the hand-off views and their checks among them, on the same layout. It took
47 minutes, and make ended with status 0.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS naknek_spm: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults

``signoff/pending`` is empty, so nothing was open. The record check
compared the run's main figures with those of ``full6`` in
runs/signoff.csv and found them equal. The final DEF has the same SHA-256
as the final DEF of ``full6``, so the layout of release 1.0 is the layout
of ``full6``. The run was not made with ``--record``.

A first release run (``release-1.0-pre``) on commit 1b691f7, before the tile
smoke test and the views' use of the sign-off extraction, also gave SIGNOFF
PASS with the release bars (29 passed) and passed every project check, in 47
minutes. The landing checks (``.ci/run`` on a clean clone with an empty home
folder) passed on commit 1c1493f: 7 passed, 0 failed, in 16 minutes.

2. Figures
==========

The figures of the release run equal those of ``full6``. The main ones are
listed below.

=============================  ==============
Figure                         Release 1.0
=============================  ==============
setup slack, ``func`` SS       +63.4 ps
hold slack, FF                 +13.4 ps
synthesized cells              51,236
standard-cell area             8,840.6 um2
die area                       38,582.6 um2
wire length                    737,879 um
power, workload at TT          74.63 mW
timed endpoints                41,788
=============================  ==============

``make correlate`` held both flow results, with the figures of ``full6``
(99.8% within 30 ps, WNS 80.0 against 63.4 ps). The margin table was the
same, so the placement and tree setup margins again did not cover the
slack that the area trade after global routing spent, and no endpoint that
met a stage's margin failed at sign-off.

3. Hand-off Views
=================

The views were built in ``build/views`` from the final database and from
the parasitics that the sign-off run extracted. Their checks gave the
results below.

==========================  ==================================================
Check                       Result
==========================  ==================================================
abstract                    216,606 bytes, 1,015 pins equal to the database,
                            33 M9 straps a rail, M1 to M6 covered 100%
                            outside the pin windows, 154 stripes open; PASS,
                            and each of the eight damaged copies failed its
                            rule
abstract read alone         no warning, 1,015 pins; PASS, and two damaged
                            copies failed
tile smoke test             R0 beside R0 at 2.118 um, 1,531 um of wire; R0
                            beside MY at 2.412 um with a second M5 track
                            pattern, 1,595 um; both 0 violations and 0 open
                            nets. MY on one M5 pattern (18 open nets) and the
                            blocked abstract failed
portable SDC                both modes at SS, TT and FF: 78 path groups, each
                            equal to the sign-off SDC's slack; PASS, and the
                            misspelled and dropped copies failed
timing models               both modes at SS, TT and FF within 1.06 ps (3 ps
                            allowed); with port drivers within 10.19 ps at SS,
                            8.54 at TT and 6.44 at FF (12 ps allowed); PASS,
                            and a scaled model failed
==========================  ==================================================

The views of the working build, made from the same layout and from the
sign-off extraction of the first release run, had the same SHA-256 as the
release run's for every file but two. The SPEF differed only in its date
line, and the GDS only in the date fields of its library and structure
headers (one library and 191 structure records of 11,533,222, compared
record by record).

4. What Failed or Went Unchecked
================================

Nothing failed. The DRC deck judged 85 of the 425 windows, as on every run.
The abstract was routed only in the smoke test, without supply connections,
standard cells or a tile-level DRC, and an MY copy needs a second M5 track
pattern whose cost in routing capacity was not measured. The models read
hold on the longest input port nets up to 6.3 ps better than the routed
block at FF when a driver is attached. These points and the earlier ones
are listed in the Naknek-SPM Release Notes, section 8, and the Naknek-SPM
Integration Notes, section 16.
