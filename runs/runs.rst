.. ==========================================================================
.. runs.rst
.. Table of flow runs
.. ==========================================================================

===============
Naknek-SPM Runs
===============

1. Table
========

Each row is one run of the flow on the full design. Setup and hold are at
SS in ``func`` (hold at placement with ideal clocks, before hold repair),
except the sign-off rows, whose hold is the worst over both modes and all
corners (``full1`` missed it in ``shift``). Overflow is the global router's
final figure, DRC the router's violation count, and area the standard-cell
area without the SRAMs. ``leaf1`` and ``leaf2`` ran only the timing checks
of the sign-off command on the working build: ``leaf1`` was stopped after
49 minutes in the shift mode, and ``leaf2`` failed the check of bounded
crossings (record Hold and Clock-Tree Buffers, section 2.2). The ECO rows
start from release 1.0's routed database. Their routed slack is the flow's
own at the end of the ECO stage (setup at SS, hold at FF in ``func``), and
the partial rows ran the sign-off command's logic, timing, layout and
project groups. The release runs give a row for each configuration, the
ECOs' as ``ECO final`` (ECO 1's first, then ECO 2's). The ECO 2 rows start
from ECO 1's final database, and ``eco2-so1`` and ``eco2-record`` ran every
group of the sign-off command on the working build. The ``fast-`` rows are
the 1.0 GHz grade's, timed at 1.0 ns: ``fast-trial`` ran the timing groups
of the sign-off command, ``fast-b`` stopped after the tree, the routed rows
give the flow's own routed extraction, and ``fast-1`` ran every group on
the working build. The release 1.3 run gives a row for each of the four
configurations, the fast grade's last. The ``16k-`` rows are the 16 KB
derivative's, at 1.176 ns on its own outline: ``16k-trial`` ran the timing
and layout groups of the sign-off command on the trial, the routed rows
give the flow's own routed extraction, ``16k-3`` and ``16k-5`` ran every
group on layouts that were later rebuilt, ``16k-final`` ran every group on
the layout of ``16k-6``, and ``16k-clean`` and ``16k-clean-2`` rebuilt that
layout from clean checkouts and ran every group on it. ``make-signoff-2``
ran ``make signoff`` on a clean checkout and was stopped after ECO 2, with
a row for each of its three configurations, and ``fast-clean`` ran the fast
grade alone on another. The release 1.4 run gives a row for each of its
five configurations, the derivative's last. The ``rev4-`` rows are revision
4's, in the order 32 KB block, fast grade, derivative: ``rev4-1`` and
``rev4-2`` give the routed extraction of the first and second patch,
``rev4-quick`` ran the timing groups of the sign-off command on the first
patch's layouts, ``rev4-so-pre`` every group on the working build (the 32
KB block's gate-level groups could not build the bench there, and the
derivative's layout was rebuilt after it), ``rev4-3`` gives the final
layouts' routed extraction, and ``rev4-record`` the groups that give the
recorded figures, with ``--record``. The last rows are release 1.6's:
``rc-trial-base`` and ``rc-trial-fast`` give release-1.5's global routes of
the 32 KB block and the fast grade again with their new RC tables, and
``site-1`` ran every group on the working build with ``--record``, 32 KB
block first. ``release-1.6`` gives a row for each configuration, the
derivative's last.

=====================  ========  ===========  =======  ======  ========  ========  ===  =========
Run                    Tags      Stage        WNS ps   TNS ps  Hold ps   Overflow  DRC  Area um2
=====================  ========  ===========  =======  ======  ========  ========  ===  =========
``synth-32``           32        synthesis    +14 est  0       n/a       n/a       n/a  6,932
``synth-28``           28        synthesis    +8 est   0       n/a       n/a       n/a  6,773
``place-22``           22        placement    +93.4    0       -6.1      0         n/a  7,676
``place-28``           28        placement    +101.6   0       -6.5      3         n/a  7,806
``cts-2.3``            28        clock tree   +35.2    0       +15.4     n/a       n/a  n/a
``route-2``            28        routed       +97.3    0       +27.1     0         0    8,865
``full1``              28        sign-off     +114     0       -81       0         0    8,865
``check4``             28        sign-off     +72      0       +9.4      0         0    n/a
``full2``              28        sign-off     +84.2    0       +8.0      0         0    9,104
``full3``              28        sign-off     +46.3    0       +9.0      0         0    8,987
``full4``              28        sign-off     +143.0   0       +5.7      0         0    8,981
``full5``              28        sign-off     +137.3   0       +9.5      0         0    9,021
``leaf1``              28        sign-off     stopped  n/a     n/a       0         0    8,841
``leaf2``              28        sign-off     +63.4    0       +13.4     0         0    8,841
``full6``              28        sign-off     +63.4    0       +13.4     0         0    8,841
``release-1.0-pre``    28        sign-off     +63.4    0       +13.4     0         0    8,841
``release-1.0``        28        sign-off     +63.4    0       +13.4     0         0    8,841
``eco1-dev1``          28        ECO routed   -279.5   -3,845  +11.7     0         0    n/a
``eco1-dev2``          28        ECO routed   -33.3    -201    +11.7     0         0    n/a
``eco1-dev3``          28        ECO routed   +37.8    0       +11.8     0         0    n/a
``eco1-so1``           28        ECO partial  +63.4    0       +12.4     0         0    8,863
``eco1-dev4``          28        ECO routed   +37.8    0       +11.8     0         0    n/a
``eco1-so2``           28        ECO partial  +63.5    0       +13.2     0         0    8,863
``release-1.1-pre``    28        sign-off     +63.4    0       +13.4     0         0    8,841
``release-1.1-pre``    28        ECO final    +63.5    0       +13.2     0         0    8,863
``release-1.1``        28        sign-off     +63.4    0       +13.4     0         0    8,841
``release-1.1``        28        ECO final    +63.5    0       +13.2     0         0    8,863
``eco2-dev1``          28        ECO routed   +36.8    0       +9.4      0         0    n/a
``eco2-dev2``          28        ECO routed   n/a      n/a     n/a       0         47   n/a
``eco2-dev3``          28        ECO routed   +3.9     0       +8.5      0         0    n/a
``eco2-dev4``          28        ECO routed   +6.2     0       +7.0      0         0    n/a
``eco2-dev5``          28        ECO routed   +7.7     0       +10.0     0         0    n/a
``eco2-so1``           28        ECO partial  +28.1    0       +8.7      0         0    8,683
``eco2-record``        28        ECO final    +28.1    0       +8.7      0         0    8,683
``release-1.2``        28        sign-off     +63.4    0       +13.4     0         0    8,841
``release-1.2``        28        ECO final    +63.5    0       +13.2     0         0    8,863
``release-1.2``        28        ECO final    +28.1    0       +8.7      0         0    8,683
``fast-trial``         28        partial      +18.4    0       +13.5     0         0    8,969
``fast-b``             28        clock tree   +9.8     0       +17.3     n/a       n/a  n/a
``fast-c``             28        routed       +31.1    0       +13.3     0         0    9,006
``fast-e``             28        routed       +37.4    0       +13.3     0         0    9,004
``fast-1``             28        sign-off     +61.9    0       +13.1     0         0    8,886
``fast-2``             28        routed       +38.4    0       +11.4     0         0    9,035
``release-1.3``        28        sign-off     +63.4    0       +13.4     0         0    8,841
``release-1.3``        28        ECO final    +63.5    0       +13.2     0         0    8,863
``release-1.3``        28        ECO final    +28.1    0       +8.7      0         0    8,683
``release-1.3``        28        sign-off     +53.3    0       +11.1     0         0    8,912
``16k-trial``          28        partial      +149.4   0       +15.8     0         0    7,318
``16k-1``              28        routed       +55.4    0       +14.4     0         0    7,381
``16k-2``              28        routed       +139.6   0       +11.8     0         0    7,290
``16k-3``              28        sign-off     +149.7   0       +11.0     0         0    7,203
``16k-4``              28        routed       +139.0   0       +13.0     0         0    7,325
``16k-5``              28        sign-off     +75.5    0       +11.5     0         0    7,268
``16k-6``              28        routed       +127.3   0       +12.1     0         0    7,268
``16k-final``          28        sign-off     +151.0   0       +11.9     0         0    7,268
``16k-clean``          28        sign-off     +151.0   0       +11.9     0         0    7,268
``16k-clean-2``        28        sign-off     +151.0   0       +11.9     0         0    7,268
``make-signoff-2``     28        sign-off     +63.4    0       +13.4     0         0    8,841
``make-signoff-2``     28        ECO final    +63.5    0       +13.2     0         0    8,863
``make-signoff-2``     28        ECO final    +28.1    0       +8.7      0         0    8,683
``fast-clean``         28        sign-off     +53.3    0       +11.1     0         0    8,912
``release-1.4``        28        sign-off     +63.4    0       +13.4     0         0    8,841
``release-1.4``        28        ECO final    +63.5    0       +13.2     0         0    8,863
``release-1.4``        28        ECO final    +28.1    0       +8.7      0         0    8,683
``release-1.4``        28        sign-off     +53.3    0       +11.1     0         0    8,912
``release-1.4``        28        sign-off     +151.0   0       +11.9     0         0    7,268
``rev4-1``             28        routed       +39.0    0       +14.5     0         0    n/a
``rev4-1``             28        routed       +17.1    0       +12.9     0         0    n/a
``rev4-1``             28        routed       +134.1   0       +14.2     0         0    n/a
``rev4-quick``         28        sign-off     +62.2    0       +14.3     0         0    n/a
``rev4-quick``         28        sign-off     +31.1    0       +12.0     0         0    n/a
``rev4-so-pre``        28        sign-off     +47.7    0       +12.1     0         0    9,255
``rev4-so-pre``        28        sign-off     +68.5    0       +14.8     0         0    7,753
``rev4-2``             28        routed       +27.4    0       +12.7     0         0    n/a
``rev4-2``             28        routed       +28.1    0       +13.9     0         0    n/a
``rev4-2``             28        routed       +43.5    0       +14.4     0         0    n/a
``rev4-3``             28        routed       +27.4    0       +12.7     0         0    n/a
``rev4-3``             28        routed       +31.0    0       +13.2     0         0    n/a
``rev4-3``             28        routed       +34.9    0       +15.6     0         0    n/a
``rev4-record``        28        sign-off     +47.7    0       +12.1     0         0    9,255
``rev4-record``        28        sign-off     +39.8    0       +13.1     0         0    9,270
``rev4-record``        28        sign-off     +59.4    0       +15.3     0         0    7,755
``rc-trial-base``      28        groute       +39.8    0       n/a       n/a       n/a  n/a
``rc-trial-fast``      28        groute       +27.8    0       n/a       n/a       n/a  n/a
``site-1``             28        sign-off     +61.0    0       +13.3     0         0    9,235
``site-1``             28        sign-off     +32.4    0       +14.1     0         0    9,347
``release-1.6``        28        sign-off     +61.0    0       +13.3     0         0    9,235
``release-1.6``        28        sign-off     +32.4    0       +14.1     0         0    9,347
``release-1.6``        28        sign-off     +59.4    0       +15.3     0         0    7,755
=====================  ========  ===========  =======  ======  ========  ========  ===  =========

The records below explain the runs that decided something.

- Sizing Study: ``NUM_TAGS`` (``synth-32``, ``synth-28``)
- First Placement (``place-22``, ``place-28``)
- Clock Tree Runs: SRAM Clock Hook-up (``cts-2.3``)
- Routing Runs (``route-2``)
- Sign-off Run ``full1`` and Follow-up (``full1``, ``check4``)
- Sign-off Run ``full2``: Grid DRC, First Correlation and Margin Table
- Sign-off Run ``full3``: First Pass and the RC Refit
- Sign-off Runs ``full4`` and ``full5``: Both Flow Results Held
- Hold and Clock-Tree Buffers (``full5``, ``leaf1``, ``leaf2``, ``full6``)
- Sign-off Run ``full6``: Frozen Outline and Fewer Hold Buffers
- Release 1.0: Sign-off and Hand-off Views (``release-1.0-pre``,
  ``release-1.0``)
- ECO 1: PARK_COUNT on the Routed Block (``eco1-dev1`` to ``eco1-so2``,
  ``release-1.1-pre``, ``release-1.1``)
- ECO 2: Power and Area Recovery (``eco2-dev1`` to ``eco2-so1``,
  ``eco2-record``, ``release-1.2``)
- Fast Grade: 1.0 GHz Closure (``fast-trial``, ``fast-b``, ``fast-c``,
  ``fast-e``, ``fast-1``, ``fast-2``, ``release-1.3``)
- 16 KB Derivative: Trial, Freeze and Closure (``16k-trial`` to
  ``16k-6``, ``16k-final``, ``16k-clean``, ``16k-clean-2``,
  ``make-signoff-1``, ``make-signoff-2``, ``fast-clean``, ``16k-tile-scan``,
  ``fast-tile-scan``, ``16k-tile-scan-2``, ``16k-drc-draws``)
- Mutant Proof: Stage 2 Enable of the Core Port
- Mutant Proofs: Surviving Mutants of the 16 KB Derivative
- Release 1.4: the 16 KB Derivative Released (``release-1.4``)
- Revision 4: Repair of Four RTL Defects (``rev4-1`` to ``rev4-3``,
  ``rev4-quick``, ``rev4-so-pre``, ``rev4-record``, ``release-1.5``)
- Release 1.6: Pins and Flow Results of the 32 KB Site
  (``site-pins-before``, ``rc-trial-base``, ``rc-trial-fast``, ``site-1``,
  ``release-1.6``)
- RTL Freeze
