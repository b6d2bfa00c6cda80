# Naknek-SPM

Naknek-SPM is the 32 KB near-memory scratchpad of one processing tile. It
serves four 64-bit core ports from sixteen word-interleaved 256x64 SRAM
banks, takes fills through a fill port with tagged out-of-order DMA
tracking (`NUM_TAGS` = 28), runs FLUSH and VALIDATE region commands through
a 128-bit write-back port, and is controlled through an AHB-Lite register
slave on an asynchronous fabric clock. It is implemented flat on the ASAP7
kit in three configurations: `naknek_spm` for an 850 MHz core clock at SS,
0.63 V, 100 C, the fast grade `naknek_spm_fast` for 1.0 GHz in the same
site, and the 16 KB derivative `naknek_spm_16k`, a block of its own with
half the memory on a smaller outline.

![Routed layout of the 32 KB block](doc/img/routed.png)

Release 1.4 is the current release (commit 20725df, run `release-1.4`). It
holds releases 1.0 to 1.3 unchanged, the 32 KB block as released in 1.2
(release 1.0 with ECO 1 and ECO 2) and the fast grade, and adds the 16 KB
derivative. One clean run of `make signoff` rebuilt all five layouts to
their recorded final DEFs and gave SIGNOFF PASS with the release bars on
each. The derivative is not signed off in full: its tile check, a project
check of the hand-off views, fails and stays open (see Closed and open).

The figures below come from the runs named beside them. Release run
`release-1.4` (commit 20725df) gave the same sign-off figures for all
three columns (run record Release 1.4, section 4).

## Targets and results

Sign-off is the installed `signoff` command, and only SIGNOFF PASS counts as
signed off. The block is one level, so its sign-off timing is the flat
timing. The table below gives the targets of each configuration and the
figures that the sign-off command and the project's checks measured on its
layout. Unless a cell names another run, a column's figures come from the
run in its heading.

| Target | Limit | 32 KB block, release 1.2 (`release-1.2`) | Fast grade, release 1.3 (`release-1.3`) | Derivative, release 1.4 (`release-1.4`) |
|---|---|---|---|---|
| `clk` period | 1.176 ns (base, derivative), 1.0 ns (fast) | 1.176 ns | 1.0 ns | 1.176 ns |
| Setup, `clk` at SS, `func` | >= 0 | +28.1 ps | +53.3 ps | +151.0 ps |
| Hold, both modes, every corner | >= 0 | +8.7 ps (FF) | +11.1 ps (FF) | +11.9 ps (FF) |
| Shift mode setup, 100 MHz | >= 0 | +4.83 ns | +4.86 ns | +4.83 ns |
| Port register skew to the mean | <= 5% of the period (58.8 ps, 50 ps) | 18.4 ps | 10.5 ps | 16.5 ps |
| Clock-pin slew at the typical corner | <= 60 ps | 32.2 ps | 26.8 ps | 31.1 ps |
| Clock arrival at SS (mean), skew | none | 273 ps, 30 ps | 262 ps, 21 ps | 248 ps, 35 ps |
| Clock gates, nested | none | 768, 420 | 348, 0 | 714 |
| Core accepts, fill beats per cycle | >= 4.0, >= 1.0 | 4.0, 1.0 | 4.0, 1.0 (bench at 1.0 ns) | 4.0, 1.0 |
| Load latency | <= 5 cycles | 4 cycles | 4 cycles, also next to a bank's idle write-back | 4 cycles |
| Die | 3:2 at 52%, fixed at RTL freeze; 38,580 to 38,585 um2 (32 KB), 24,697 to 24,702 um2 (derivative) | 240.570 x 160.380 um, 38,582.6 um2 | the same outline | 192.186 x 128.520 um (ratio 1.4954), 24,699.7 um2 |
| Starting, final utilization | 52% within 0.5 points (fast: measured) | 51.98%, 54.4% | 52.42%, 55.0% | 52.26%, 56.29% |
| Standard cells, synthesized and placed | about 50,000 (base), at most 100,000 (fast), at most 82,300 (derivative) | 51,247, 61,412 | 53,586, 64,687 | 41,116 (7,574 registers), 51,852 |
| LVT, RVT, SLVT cells | SLVT <= 35% | 3,461, 57,951, 0 | 16,451, 48,236, 0 | 9,333, 42,519, 0 |
| Standard-cell area | none | 8,682.6 um2 | 8,911.5 um2 | 7,268.2 um2 |
| Hold buffers (SRAM, port, scan, clk flops) | none | 2,481 (876, 1,220, 186, 199) | 4,233 (1,544, 1,511, 816, 362), none at an SRAM pin | 4,365 (2,876, 1,021, 344, 124), none at an SRAM pin |
| Static IR drop, VDD and VSS | <= 2% per rail | 0.79%, 1.02% | 0.92%, 1.20% | 1.02%, 1.37% |
| Power, workload at TT | none | 74.51 mW, an estimate | 87.62 mW, an estimate | 74.68 mW, an estimate |
| Wire length, overflow, router violations, DRC | none | 741,304 um, 0, 0, none in the draw of 85 windows | 730,875 um, 0, 0, none in the draw | 563,267 um, 0, 0, none in the draw of 52 windows, nor in eight more draws that judged 156 of the 260 windows (`16k-drc-draws`) |
| Coverage, lines and branches | >= 90% | 99.5%, 99.0% | 99.5%, 99.0% | 99.5%, 98.8% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 27 of 30, 19 of 20; the four survivors proved equivalent, one under an unproved assumption |
| Scan | 8 chains, nearly equal | 1,155 to 1,163 elements, shift passes | 1,158 each, shift passes | 946 to 947 flops, shift passes |
| LEF abstract | release 1.0's pins (32 KB site) | the same file as release 1.0's | all 1,015 pins equal to release 1.0's | its own pins, abstract check passed, tile check failed (see Open items) |
| Flow results: global-route slack within 30 ps of sign-off, WNS gap | >= 90% of the 1,000 worst endpoints, within 20 ps | 99.8%, +16.6 ps (`release-1.0`) | 98.4%, +6.6 ps | 100.0%, -2.1 ps |

The ECOs have no global route of their own, so the 32 KB block's flow
results are release 1.0's. The SRAM is the kit's black box with a typical
view only, so the power and IR drop figures are estimates. Release 1.0's
and 1.1's figures, the comparisons behind each release and the split of the
power are in the Naknek-SPM Release Notes (doc/release_notes.rst).

## Releases

Each release was signed off by `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of its commit with an empty build folder (runs `release-1.0`
to `release-1.4`). Each later release run rebuilt the earlier final DEFs to
their recorded SHA-256 sums and signed them off with the same figures
(run record Release 1.4, section 3).

| Release | Commit | Configuration | What changed |
|---|---|---|---|
| 1.0 | 1c1493f | `naknek_spm` | First release of revision 1, frozen at commit 828f7f3 |
| 1.1 | 0bb8db0 | `naknek_spm-eco1` | ECO 1 on the routed block, adding the `PARK_COUNT` register and ID version 2 (revision 2) |
| 1.2 | b91f7d3 | `naknek_spm-eco2` | ECO 2, a power and area recovery with no change of function, and the erratum of revisions 1 and 2 stated |
| 1.3 | f54b9b4 | `naknek_spm_fast` | Fast grade of revision 2 for 1.0 GHz in the same site, with releases 1.0 to 1.2 unchanged |
| 1.4 | 20725df | `naknek_spm_16k` | 16 KB derivative (revision 3 at 256 lines) on its own outline, with releases 1.0 to 1.3 unchanged |

## Closed and open

Closed:

- The RTL is frozen at commit 828f7f3 (run record RTL Freeze). The outline
  is fixed at 240.57 x 160.38 um (38,582.6 um2). The floorplan builds it
  from given figures, the locked limits hold the die area between 38,580
  and 38,585 um2, and the floorplan check fails on any other die or on a
  starting utilization more than 0.5 points from 52% (measured 51.98%).
- Releases 1.0 to 1.4 are signed off by one run. `make signoff
  SIGNOFF_FLAGS=--release` on a clean checkout of commit 20725df reached
  its end in 3 hours 7 minutes, rebuilt all five final DEFs to their
  recorded sums, and gave SIGNOFF PASS with the release bars on `naknek_spm`,
  `naknek_spm-eco1`, `naknek_spm-eco2`, `naknek_spm_fast` and
  `naknek_spm_16k`. Every project check passed on each layout but the
  derivative's tile check (run record Release 1.4).
- The derivative's outline is locked: its die area between 24,697 and
  24,702 um2 (24,699.7 um2 measured) and its standard cells at 82,300 at
  most. CI measures the die on the placed design.
- The derivative's four surviving mutants are proved equivalent by the
  formal tool, mutant 16 under an assumption on the surrounding blocks that
  is not proved (Naknek-SPM Verification, section 9.3).
- `eco1-eq` searches its bad case from both resets, and found the
  difference inside the release run (run record Release 1.4, section 4).
- The landing checks (`make ci`, run by `.ci/run` on a clean clone with an
  empty home folder) passed 19 of 19 on commit ef358f1 in 17.1 minutes
  with nothing else running, the derivative's die step included.

Open items:

- The derivative's tile check (`make 16k-views`) fails, because two nets over
  the copies' reserved M7 stripes are routed around a copy. Three attempts
  at its cause were made, the last a guard track beside each stripe, which
  moved the detour to another net. It is the one row of `signoff/pending`,
  and the derivative is not signed off in full (record 16 KB Derivative:
  Trial, Freeze and Closure, section 4.3).
- Revision 3 is proved equal to revision 2 by a sequential miter of
  zero-delay RTL with open tools, which leaves out glitches, metastability
  and scan mode (Naknek-SPM Specification, section 10.3).
- The four-state pessimism of the write buffer's idle term is fixed in
  revision 3 only (16 KB Derivative, section 4.2).
- The derivative's first flow result missed on `16k-5` (87.1%), and
  `16k-final` does not show how much of its 100% the via refit gave (16 KB
  Derivative, sections 4.4 and 4.5).
- The derivative's power and IR drop are estimates, and its bench was not
  run in the simulator (Naknek-SPM Verification, section 9.5).

Known weaknesses of the released configurations, stated in full in the
Naknek-SPM Release Notes, section 8:

- Revisions 1 and 2 return code 4 (or 8) from a command served the cycle
  after an overlapping tag closes, an erratum of the Interface Datasheet,
  section 8.3. Only the same-tag case is checked at the pins.
- The bench cannot tell a `PARK_COUNT` write that lost its own cycle's
  parks from one served a cycle later (run record ECO 1, section 6).
- ECO 1's tap buffers cost an estimated 8.5 to 11 ps on the arbitration
  paths (Specification, section 8.1), and its equivalence is proved in two
  steps (ECO 1, section 4).
- ECO 2's hold at FF (+8.7 ps) is under the flow's 10 ps aim, its estimate
  read half the power saving, and the census's slack less delay is no guide
  at the SRAM inputs (run record ECO 2, sections 2 and 8).
- The SRAM has a typical view only, so timing through it, power and IR
  drop are estimates, and DRC and LVS read it as its LEF pins.
- DRC judges 85 of 425 windows a run, and nine draws on release 1.0's
  layout judged 230 (Sign-off Run `full6`, section 4).
- No capture mode with both clocks pulsed is defined or timed (Hold and
  Clock-Tree Buffers, section 5).
- The surviving control mutant is proved on the RTL with the bench's clock
  gate model, and an unknown `req_ready` seen once on an intermediate
  revision was not explained (Verification, section 6).
- Equivalence holds `scan_en` and `test_mode` at 0, scan is covered by the
  shift simulation only, and there is no ATPG.
- The abstract was routed only in a small tile of two copies, and the
  models read the longest input port nets up to 10.2 ps apart from the
  routed block (Integration Notes, sections 10.4 and 16).
- The views are rebuilt by `make views` and are not kept in the repository.
- The per-layer RC values are effective values and need a refit when the
  floorplan changes. The fast grade's table is the base grade's.
- The fast grade met 1.0 ns with LVT logic alone, two full sign-off runs at
  once exceed the machine's memory, and the census reads SRAM hold cells
  from 20 recorded endpoints a cell (Fast Grade, section 9).
- The fast grade's rows in runs/signoff.csv are from `fast-1`, and the
  release run's wire length is 1.99% under them, near the record check's 2%.

## Using it

The flow needs the ASAP7 kit and OpenROAD flow scripts as installed on the
build machine, the open tools (Yosys, OpenROAD, Verilator, KLayout), the
machine's `signoff` command (the project's sign-off, where only SIGNOFF
PASS is signed off), and the four tools listed in
[tools/README.rst](tools/README.rst), which also says which one runs each
step. `make fast-TARGET` runs any target for the fast grade in build/fast
(`make fast-gds`, `make fast-signoff-grade`), and `make 16k-TARGET` for the
derivative in build/16k (`make 16k-gds`, `make 16k-signoff-grade`, `make
16k-views`).

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (the test command) |
| `make bench` | the testbench runs in Verilator |
| `make model` | the protocol models (outside CI, needs the `rumur` package) |
| `make synth`, `make place`, `make gds` | synthesis, placement, clock tree, routing and GDS, with checkpoints in build/ |
| `make views` | hand-off views in build/views and their checks, with a SHA-256 manifest |
| `make signoff` | everything from a clean checkout, then the sign-off command and the project's checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make scan-sim`, `make xcheck` | scan shift through all chains; four-state check of the control outputs |
| `make check-floorplan`, `make check-routed` | floorplan, pin, layer, scan and Vt targets on the placed and the routed design |
| `make mutant-proof`, `make 16k-mutant-proofs`, `make buffer-census` | proof of the surviving mutant; proofs of the derivative's four survivors; hold and clock-tree buffer census |
| `make drc-draws`, `make 16k-drc-draws` | the DRC check alone on seeds 1 to 8, and the windows they judged |
| `make correlate`, `make rc-fit` | slack correlation, margin table and RC fit against a sign-off run |
| `make eco1`, `make route-repair` | ECO 1's patched sources, synthesis of the patched RTL and of the delta, and its layout in build/eco1; the routed repair stage alone |
| `make eco1-bench`, `make eco1-bench-sim` | the patched testbench on the patched RTL, in Verilator and the simulator |
| `make fast-bench`, `make fast-bench-bad` | the fast grade's testbench at 1.0 ns; its bad RTL variants of the idle write-back case |
| `make check-released`, `make fast-check-abstract-pins` | final DEFs of releases 1.0 to 1.4 against their SHA-256 sums; the fast grade's abstract pins against release 1.0's |
| `make pin-table` | release 1.0's pin shapes for the fast grade's floorplan (fast/pins.tcl) |
| `make 16k-bench`, `make 16k-bench-512`, `make 16k-bench-bad` | the derivative's bench at 256 lines, on revision 3 at 512 lines, and its bad RTL variants |
| `make rev3-eq`, `make rev3-eq-bad` | revision 3 at 512 lines proved equal to revision 2; an altered copy found different |
| `make 16k-outline-step`, `make 16k-ir-trial` | the next 3:2 outline step from the last floorplan; the static drop estimate on the placed design |
| `make tile-scan` | the tile check over a range of tile margins, a measurement and not a check (`make 16k-tile-scan`, `make fast-tile-scan`) |

CI runs `.ci/run` on a clean clone, and that script runs `make ci`, the
test command. The project's checks that `make signoff` runs on each layout
are listed in the Release Notes, section 9.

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
