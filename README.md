# Naknek-SPM

Naknek-SPM is the 32 KB near-memory scratchpad of one processing tile. It
serves four 64-bit core ports from sixteen word-interleaved 256x64 SRAM
banks, takes fills through a fill port with tagged out-of-order DMA
tracking (`NUM_TAGS` = 28), runs FLUSH and VALIDATE region commands through
a 128-bit write-back port, and is controlled through an AHB-Lite register
slave on an asynchronous fabric clock. It is implemented flat on the ASAP7
kit in three configurations: the 32 KB block for an 850 MHz core clock at
SS, 0.63 V, 100 C, the fast grade for 1.0 GHz in the same site, and the
16 KB derivative `naknek_spm_16k`, a block of its own with half the memory
on a smaller outline.

![Routed layout of the 32 KB block, revision 4](doc/img/rev4_base_routed.png)

Release 1.6 is the current release: revision 4 of the RTL in all three
configurations, signed off as `naknek_spm-rev4`, `naknek_spm_fast-rev4` and
`naknek_spm_16k-rev4`. Revision 4 repairs four defects of revisions 1 to 3
(the first AHB transfer after `hresetn`, registers behind clock gates in
test mode, the aging of a core against a fill stream, and the FLUSH rate).
Release 1.6 lays out the 32 KB block and the fast grade again with release
1.0's pins and with RC tables fitted to their own layouts, so that both
abstracts fit release 1.0's site and both flow results hold. One run of
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit
61d5626 (run `release-1.6`) gave SIGNOFF PASS with the release bars on all
three configurations. The design is not signed off in full: the starting
utilization misses on all three locked outlines, and the derivative's tile
check fails (see Closed and open).

The figures below come from run `release-1.6` on commit 61d5626 unless a
cell names another run.

## Targets and results

Sign-off is the installed `signoff` command, and only SIGNOFF PASS counts as
signed off. The block is one level, so its sign-off timing is the flat
timing. The table below gives the targets of each configuration and the
figures that the sign-off command and the project's checks measured on its
layout.

| Target | Limit | 32 KB block (`naknek_spm-rev4`) | Fast grade (`naknek_spm_fast-rev4`) | Derivative (`naknek_spm_16k-rev4`) |
|---|---|---|---|---|
| `clk` period | 1.176 ns (32 KB, derivative), 1.0 ns (fast) | 1.176 ns | 1.0 ns | 1.176 ns |
| Setup, `clk` at SS, `func` | >= 0 | +61.0 ps | +32.4 ps | +59.4 ps |
| Hold, both modes, every corner | >= 0 | +13.3 ps (FF) | +14.1 ps (FF) | +15.3 ps (FF) |
| Shift mode setup, 100 MHz | >= 0 | +4.82 ns | +4.85 ns | +4.83 ns |
| Port register skew to the mean | <= 5% of the period (58.8 ps, 50 ps) | 20.1 ps | 13.1 ps | 12.6 ps |
| Clock-pin slew at the typical corner | <= 60 ps | 26.9 ps | 26.7 ps | 27.6 ps |
| Clock arrival at SS (mean), skew | none | 300 ps, 32 ps | 274 ps, 20 ps | 292 ps, 27 ps |
| Clock gates in the layout | none | 1,008 | 420 | 986 |
| Core accepts, fill beats per cycle | >= 4.0, >= 1.0 | 4.0, 1.0 | 4.0, 1.0 | 4.0, 1.0 |
| Load latency | <= 5 cycles | 4 cycles | 4 cycles | 4 cycles |
| FLUSH rate with `wb_ready` high | four beats in six cycles (Interface Datasheet, section 7) | 0.668 beats a cycle (bench) | 0.668 | 0.668 |
| Die | 3:2 at 52%, fixed at RTL freeze; 38,580 to 38,585 um2 (32 KB), 24,697 to 24,702 um2 (derivative) | 240.570 x 160.380 um, 38,582.6 um2 | the same outline | 192.186 x 128.520 um (ratio 1.4954), 24,699.7 um2 |
| Starting, final utilization | 52% within 0.5 points (fast: 52.42% measured) | **52.70%** (missed), 55.86% | **53.74%** (missed), 56.16% | **53.52%** (missed), 58.37% |
| Standard cells, synthesized and placed | about 50,000 (32 KB), at most 100,000 (fast), at most 82,300 (derivative) | 52,584 (9,695 registers), 64,177 | 56,624 (9,695 registers), 66,454 | 42,741 (8,002 registers), 55,325 |
| LVT, RVT, SLVT cells | SLVT <= 35% | 5,447, 58,730, 0 | 25,583, 40,871, 0 | 4,126, 51,199, 0 |
| Standard-cell area | none | 9,235.4 um2 | 9,346.7 um2 | 7,755.1 um2 |
| Hold buffers | none | 3,954 | 3,233, none at an SRAM pin | 4,943, none at an SRAM pin |
| Static IR drop, worst rail | <= 2% per rail | 0.79%, 1.02% (VDD, VSS) | 0.92%, 1.20% (VDD, VSS) | 1.03%, 1.37% (VDD, VSS) |
| Power, workload at TT | none | 76.09 mW, an estimate | 88.77 mW, an estimate | 76.23 mW, an estimate |
| Wire length, overflow, router violations, DRC | none | 736,777 um, 0, 0, none in the draw of 85 of 425 windows | 745,211 um, 0, 0, none in the draw of 85 of 425 windows | 580,421 um, 0, 0, none in the draw of 52 of 260 windows |
| Coverage, lines and branches | >= 90% | 100.0%, 99.6% | 100.0%, 99.6% | 99.5%, 98.9% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| Scan | 8 chains, nearly equal | 1,211 to 1,212 flops, shift passes | 1,211 to 1,212 flops, shift passes | 1,000 to 1,001 flops, shift passes |
| LEF abstract | release 1.0's pins (32 KB site) | release 1.0's 1,013 signal pins, abstract check passed | release 1.0's 1,013 signal pins, all 1,015 pins equal to the 32 KB block's, abstract check passed | its own pins, abstract check passed, tile check failed (see Open items) |
| Flow results: global-route slack within 30 ps of sign-off, WNS gap | >= 90% of the 1,000 worst endpoints, within 20 ps | 99.9%, -2.1 ps; every margin covers its loss | 97.6%, -11.4 ps; every margin covers its loss | 93.5%, +8.2 ps |

The SRAM is the kit's black box with a typical view only, so the power and
IR drop figures are estimates. The figures of releases 1.0 to 1.4, the
comparisons behind each release and the split of the power are in the
Naknek-SPM Release Notes (doc/release_notes.rst).

## Releases

Releases 1.0 to 1.4 were each signed off by `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of their commit with an empty
build folder (runs `release-1.0` to `release-1.4`), and the release 1.4 run
rebuilt all five of their final DEFs to their recorded SHA-256 sums.
Release 1.5 was signed off by run `release-1.5` on a clean checkout of
commit 23117d0 (run record Revision 4: Repair of Four RTL Defects, section
4), and release 1.6 by run `release-1.6` on commit 61d5626 (run record
Release 1.6: Pins and Flow Results of the 32 KB Site, section 4).

| Release | Commit | Configuration | What changed |
|---|---|---|---|
| 1.0 | 1c1493f | `naknek_spm` | First release of revision 1, frozen at commit 828f7f3 |
| 1.1 | 0bb8db0 | `naknek_spm-eco1` | ECO 1 on the routed block, adding the `PARK_COUNT` register and ID version 2 (revision 2) |
| 1.2 | b91f7d3 | `naknek_spm-eco2` | ECO 2, a power and area recovery with no change of function, and the erratum of revisions 1 and 2 stated |
| 1.3 | f54b9b4 | `naknek_spm_fast` | Fast grade of revision 2 for 1.0 GHz in the same site, with releases 1.0 to 1.2 unchanged |
| 1.4 | 20725df | `naknek_spm_16k` | 16 KB derivative (revision 3 at 256 lines) on its own outline, with releases 1.0 to 1.3 unchanged |
| 1.5 | 23117d0 | `naknek_spm-rev4`, `naknek_spm_fast-rev4`, `naknek_spm_16k-rev4` | Revision 4 (a patch on revision 3) in all three configurations, each laid out by a new run |
| 1.6 | 61d5626 | the same | The 32 KB block and the fast grade laid out again with release 1.0's pins and their own RC tables; the derivative unchanged |

Release 1.5's 32 KB block does not have release 1.0's pins and is
superseded by release 1.6. The releases before 1.5 and their ECO scripts
and patches (eco/, flow/eco1.tcl, flow/eco2*.tcl, mk/eco*.mk and the configurations
`naknek_spm`, `naknek_spm-eco1`, `naknek_spm-eco2`, `naknek_spm_fast`,
`naknek_spm_16k`) stay in the tree. They are outside `make signoff` and CI
from release 1.5 on, and they run at commit 20725df, whose `make signoff`
rebuilt them.

## Closed and open

Closed:

- Revision 4 (rev4/rtl.patch on revision 3) repairs the four defects, and
  each new bench case fails on the released RTL with its own message (8 of
  8, `make rev4-bench-released`) and passes on revision 4 in all three
  configurations (`make rev4-benches`). Two bad variants of revision 4 are
  caught (`make rev4-bench-bad`).
- SIGNOFF PASS with the release bars on `naknek_spm-rev4`,
  `naknek_spm_fast-rev4` and `naknek_spm_16k-rev4` in run `release-1.6`,
  whose clean checkout rebuilt the three final DEFs (4c539dfc...,
  6e6390ba..., 5e602883...) equal to those of the working build (runs
  `site-1` and `rev4-3`).
- Both abstracts of the 32 KB site have release 1.0's 1,013 signal pins
  (`make rev4-check-site-pins`, `make rev4-fast-check-site-pins`), and all
  1,015 pins of the two are equal (`make rev4-fast-check-abstract-pins`).
- Both flow results hold on all three configurations, and every stage
  margin covers its measured loss: 99.9% and -2.1 ps (32 KB), 97.6% and
  -11.4 ps (fast), 93.5% and +8.2 ps (derivative).
- Every other project check passed on each layout, the floorplan checks
  with only their listed utilization item open: scan shift, four-state
  check, views of the 32 KB block and the fast grade, equivalence of the
  routed netlists, and the buffer census, with no hold cell at an SRAM pin
  in the fast grade and the derivative.
- The landing checks (`make ci`, run by `.ci/run` on a clean clone with an
  empty home folder) passed 16 of 16 on commit 61d5626 in 17.5 minutes.
  Later commits change documents and records only.

Open items:

- The starting utilization of revision 4 misses 52% within 0.5 points on
  every configuration: 52.70% (32 KB), 53.74% against the fast grade's
  measured 52.42%, and 53.52% (derivative). The beat queue and the register
  enables of revision 4 add about 260 um2 of cells, and the die areas are
  locked, so the outlines of the RTL freeze stay. The floorplan checks keep
  their targets, and the three misses stand in `signoff/pending`, which
  lets the checks report them as open (`flow/open_items.py`). Every layout
  routes with no overflow and signs off.
- The derivative's tile check (`make rev4-16k-views`, as `make 16k-views`
  for release 1.4) fails, because two nets over the copies' reserved M7
  stripes are routed around a copy. Three attempts at its cause were made,
  and the row stays in `signoff/pending` for both revisions (record 16 KB
  Derivative: Trial, Freeze and Closure, section 4.3).
- A first transfer whose address phase comes on the first `hclk` edge after
  `hresetn` rises, held while the synchronizer's first stage resolves late,
  is not simulated: zero-delay simulation never resolves late (Verification,
  section 10.1).
- Revision 3 is proved equal to revision 2 by a sequential miter of
  zero-delay RTL with open tools, which leaves out glitches, metastability
  and scan mode (Naknek-SPM Specification, section 10.3). Revision 4 differs
  from revision 3 by design and is checked by its bench, the sign-off
  equivalence of each netlist to its RTL, and the bad variants of
  `make rev4-bench-bad`.
- Power and IR drop are estimates, and the bench of revision 4 was not run
  in the simulator (only its four new cases were).

Known weaknesses, stated in full in the Naknek-SPM Release Notes,
sections 8 and 10:

- Revisions 1 to 4 return code 4 (or 8) from a command served the cycle
  after an overlapping tag closes, an erratum of the Interface Datasheet,
  section 8.3. Only the same-tag case is checked at the pins.
- The bench cannot tell a `PARK_COUNT` write that lost its own cycle's
  parks from one served a cycle later (run record ECO 1, section 6).
- The fill queue's entries are not checked with `test_mode` high, since
  fill beats are not defined in test mode (Verification, section 10.2).
- The SRAM has a typical view only, so timing through it, power and IR
  drop are estimates, and DRC and LVS read it as its LEF pins.
- DRC judges a sample of windows a run (85 of 425 on the 32 KB outline, 52
  of 260 on the derivative's).
- No capture mode with both clocks pulsed is defined or timed (Hold and
  Clock-Tree Buffers, section 5).
- Equivalence holds `scan_en` and `test_mode` at 0, scan is covered by the
  shift simulation only, and there is no ATPG.
- The abstract was routed only in a small tile of two copies (Integration
  Notes, section 17).
- The views are rebuilt by `make rev4-views` and are not kept in the
  repository.
- The per-layer RC values are effective values. Those of the 32 KB site
  were fitted on release 1.5's layouts and not again on release 1.6's.
- The derivative's pins are placed from its own netlist and moved from
  release 1.4's (Integration Notes, section 16.4).
- Two full sign-off runs at once exceed the machine's memory.

## Using it

The flow needs the ASAP7 kit and OpenROAD flow scripts as installed on the
build machine, the open tools (Yosys, OpenROAD, Verilator, KLayout), the
machine's `signoff` command (the project's sign-off, where only SIGNOFF
PASS is signed off), and the four tools listed in
[tools/README.rst](tools/README.rst), which also says which one runs each
step. `make rev4-TARGET`, `make rev4-fast-TARGET` and `make
rev4-16k-TARGET` run any target for revision 4 of the 32 KB block, the fast
grade and the derivative, in build/rev4/base, build/rev4/fast and
build/rev4/16k on sources patched into build/rev4/src (`make rev4-gds`,
`make rev4-fast-signoff-grade`, `make rev4-16k-views`). Without the prefix
the targets build the released configurations as before.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (the test command) |
| `make signoff` | every stage of the three configurations from a clean checkout, then the sign-off command and the project's checks on each (`SIGNOFF_FLAGS=--release` for the release bars, `--record` alone renews runs/signoff.csv) |
| `make rev4-benches` | the revision 4 bench in Verilator, at 512 lines (1.176 ns and 1.0 ns) and at 256 lines |
| `make rev4-bench-released`, `make rev4-bench-bad` | the bench's new cases on the released RTL, each of which must fail; two bad variants of revision 4 |
| `make rev4-synth`, `make rev4-place`, `make rev4-gds` | synthesis, placement, clock tree, routing and GDS, with checkpoints in build/rev4 |
| `make rev4-views` | hand-off views and their checks, with a SHA-256 manifest |
| `make rev4-scan-sim`, `make rev4-xcheck` | scan shift through all chains; four-state check of the control outputs |
| `make rev4-check-floorplan`, `make rev4-check-routed` | floorplan, pin, layer, scan and Vt targets on the placed and the routed design |
| `make rev4-eq-routed`, `make rev4-buffer-census` | the RTL against its synthesis and that netlist against the routed one; hold and clock-tree buffer census |
| `make rev4-correlate`, `make rev4-rc-fit` | slack correlation, margin table and RC fit against a sign-off run |
| `make rev4-rc-trial RC_TRIAL_TABLE=FILE` | a finished layout's global route estimated again with another RC table, and correlated with its sign-off |
| `make rev4-check-site-pins` | the abstract's signal pins against release 1.0's pin table (32 KB site) |
| `make model` | the protocol models (outside CI, needs the `rumur` package) |
| `make rev3-eq`, `make rev3-eq-bad` | revision 3 at 512 lines proved equal to revision 2; an altered copy found different |
| `make open-items-cases` | the open-item verdict script on its good and bad logs |
| `make tile-scan` | the tile check over a range of tile margins, a measurement and not a check (`make rev4-16k-tile-scan`) |

CI runs `.ci/run` on a clean clone, and that script runs `make ci`, the
test command. The project's checks that `make signoff` runs on each layout
are listed in the Release Notes, section 10.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/floorplan.rst](doc/floorplan.rst): outline, SRAM rows, pins, grid, bumps
- [doc/integration.rst](doc/integration.rst): placement, pins, supply, clocks, boundary timing, scan, views and flow hand-off for the tile
- [doc/models.rst](doc/models.rst): protocol models and their findings
- [doc/verification.rst](doc/verification.rst): testbench runs and figures
- [doc/design_review.rst](doc/design_review.rst): review findings and coverage
- [doc/release_notes.rst](doc/release_notes.rst): releases, their figures, known weaknesses and the project's checks
- [runs/runs.rst](runs/runs.rst): table of runs and their records
- [tools/README.rst](tools/README.rst): the tools, their versions and the steps each runs
