# Naknek-SPM

Naknek-SPM is the 32 KB near-memory scratchpad of one processing tile: four
64-bit core ports, sixteen word-interleaved 256x64 SRAM banks, a fill port
with tagged out-of-order DMA tracking (`NUM_TAGS` = 28), a FLUSH and VALIDATE
region engine with a 128-bit write-back port, and an AHB-Lite register slave
on an asynchronous fabric clock. It is implemented flat as `naknek_spm` on
the ASAP7 kit, for an 850 MHz core clock at SS, 0.63 V, 100 C, in a
second grade, `naknek_spm_fast`, for 1.0 GHz in the same site, and as a
16 KB derivative, `naknek_spm_16k`, with half the memory on its own
outline.

![Routed layout](doc/img/routed.png)

**Status: Release 1.3, signed off; the 16 KB derivative signed off, not
yet released.** The derivative `naknek_spm_16k` (section 16 KB derivative
below) gave SIGNOFF PASS on its final run `16k-final`, with both flow
results and every project check on its layout but the views' tile check,
and a clean checkout of commit b381daf rebuilt the same layout with the
same result (run `16k-clean-2`). Its open items are listed under Open
items below. Release 1.4 waits for its die area to join its locked limits.

**Release 1.3, signed off.** Release 1.3 is commit f54b9b4 (run
`release-1.3`): releases 1.0 to 1.2 unchanged, and a second speed grade,
`naknek_spm_fast`, the revision 2 block implemented again for a 1.0 GHz
core clock in the same site (section Fast grade below). `make signoff
SIGNOFF_FLAGS=--release` ran on a clean checkout of f54b9b4 with an empty
build folder: it rebuilt release 1.0, applied ECO 1 and ECO 2 in turn,
compared the three final DEFs with their recorded SHA-256 sums, then built
the fast grade, and gave SIGNOFF PASS with the release bars on all four
configurations (`naknek_spm`, `naknek_spm-eco1`, `naknek_spm-eco2`,
`naknek_spm_fast`), with every project check passing on each layout (run
record Fast Grade: 1.0 GHz Closure, section 7). `signoff/pending` is empty.

Release 1.2 is commit b91f7d3 (run `release-1.2`): release 1.1 after ECO 2,
a power and area recovery on the routed block with no change of function.
Hold buffers that the extracted layout does not need are removed, cells off
the critical paths go one size down, and LVT cells whose paths have slack
go to RVT. The Interface Datasheet states an erratum of revisions 1 and 2
(an OPEN that races the close of its own tag can return code 4, section
8.3), and a bench patch in eco/eco2 checks it. Its figures below hold for
the ECO 2 configuration: the release 1.3 run rebuilt its final DEF with the
same SHA-256 (850c1bc4...) and signed it off with the same figures, but
for the control mutants, of which this run's draw caught 20 of 20.

Release 1.1 is commit 0bb8db0 (run `release-1.1`), and its figures below
hold for the ECO 1 configuration: the release 1.2 run rebuilt its final DEF
with the same SHA-256 (73dfde31...) and signed it off with the same
figures, and so did the release 1.3 run.

Release 1.0 is commit 1c1493f (run `release-1.0`). Its figures below still
hold for the base configuration: the release 1.1, 1.2 and 1.3 runs rebuilt
the same final DEF (SHA-256 fdeffb61...) and signed it off with the same
figures. The DRC
deck judges a sample of 85 of the die's 425 windows a run, and eight more
draws on the release 1.0 layout are listed in the run record of `full6`.

The RTL is frozen at commit 828f7f3 (run record RTL Freeze). The outline is
fixed at 240.57 x 160.38 um (38,582.6 um2): the floorplan builds it from
given figures, the locked limits hold the die area between 38,580 and
38,585 um2, and the floorplan check fails on any other die or on a starting
utilization more than 0.5 points from 52% (measured 51.98%).

## Targets and results

Sign-off is the installed `signoff` command; only SIGNOFF PASS counts. The
block is one level, so its sign-off timing is the flat timing. Unless a row
names another run, the figures come from the release run `release-1.0` and
the project's own checks on the same layout, built by `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 1c1493f (records
in runs/, table in Naknek-SPM Runs). They equal those of `full6`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk` at SS, `func` | >= 0 at 1.176 ns | +63.4 ps (extracted, 5% OCV) | `release-1.0` |
| Hold, both modes, every corner | >= 0 | +13.4 ps (FF) | `release-1.0` |
| Shift mode setup, 100 MHz | >= 0 | +4.83 ns | `release-1.0` |
| Clock-pin slew at the typical corner | <= 60 ps | 32.3 ps | `release-1.0` |
| Port register skew to the mean | <= 58.8 ps | 17.5 ps | `release-1.0` |
| Core accepts per cycle | >= 4.0 | 4.0 | `release-1.0` |
| Fill beats per cycle | >= 1.0 | 1.0 | `release-1.0` |
| Load latency | <= 5 cycles | 4 cycles | `release-1.0` |
| Die area, outline frozen at RTL freeze | 38,580 to 38,585 um2 | 38,582.6 um2 (240.57 x 160.38 um), starting utilization 51.98% | `release-1.0` |
| Final utilization | none | 54.8% (fill apart) | `release-1.0` |
| Standard cells | about 50,000 | 51,236 synthesized, 62,623 placed | `release-1.0` |
| SLVT share | <= 35% of cells | 0% | `release-1.0` |
| Routing layers | signals M1 to M7, a third of M7 reserved | no signal on M8 or M9, reserved M7 stripes free in the layout and the abstract | `release-1.0` |
| Static IR drop | <= 2% per rail | 0.79% VDD, 1.02% VSS, at 4.23 mW a SRAM (see below) | `release-1.0` |
| Power, workload at TT | none | 74.6 mW, an estimate: 67.7 mW of it in the SRAMs (see below) | `release-1.0` |
| Router violations, antennas, LVS | none | none (the kit has no antenna rules) | `release-1.0` |
| DRC | none beyond a stock block | none in the release draw of 85 windows; none in each of nine draws on the same layout (230 of 425 windows judged in all) | `release-1.0`; `full6`, seeds 1 to 8 |
| Coverage, lines and branches | >= 90% | 99.5%, 99.0% | `release-1.0` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control; the survivor is proved equivalent | `release-1.0` |
| Scan | 8 chains, nearly equal | 1,155 or 1,156 flops, shift passes on the routed netlist | `release-1.0` |

The SRAM is the kit's black box with a typical view only, so the power and
the IR drop rest on estimates. Its Liberty gives 2.43 mW a SRAM on the
workload (38.9 mW for the sixteen), and the sign-off command adds the
specification's 1.8 mW a SRAM at full activity to each, so the SRAMs count
67.7 mW of the 74.6 mW. The IR check used the same instance powers, 4.23 mW
a SRAM, rather than 1.8 mW alone, so its drop is on the high side of the
specification's case.

## ECO 1 (release 1.1)

![ECO 1 cells](doc/img/eco1.png)

The picture (`make eco1-picture`) shows the block from x = 20 to 160 um and
y = 45 to 140 um with everything hidden but the SRAM outlines and the ECO's
cells, in green: the delta's cells beside the register block at the upper
left, and the eight tap buffers beside the core ports' flags.

ECO 1 is signed off by its own configuration, which includes the same
locked limits, holds release 1.0's ports, pins, pin order, outline,
placement and clock tree (20 new flops excepted) to its final DEF, and sets
the ECO's own goals (record ECO 1 in runs/). The ECO's figures against
release 1.0 are listed below, from run `release-1.1`, whose figures equal
those of the pre-release run `release-1.1-pre`.

| Target | Limit | Release 1.0 | Release 1.1 (ECO 1) |
|---|---|---|---|
| Start cells moved | 0 | | 0 (none removed or resized) |
| Cells added | <= 500, twice the estimate of 250 | | 198 (190 delta cells, 8 tap buffers) |
| Nets routed again | none | | 295 |
| Setup, `clk` at SS, `func` | >= 0 | +63.4 ps | +63.5 ps |
| Hold, both modes, every corner | >= 0 | +13.4 ps | +13.2 ps |
| Port register skew to the mean | <= 58.8 ps | 17.5 ps | 17.4 ps |
| Static IR drop, worst rail | <= 2% | 1.02% | 1.02% |
| Power, workload at TT | none | 74.63 mW | 74.65 mW |
| Standard-cell area | none | 8,840.6 um2 | 8,863.5 um2 |
| Die area | 38,580 to 38,585 um2 | 38,582.6 um2 | 38,582.6 um2 |
| Scan | 8 chains within 11 elements | 1,155 to 1,157 | 1,155 to 1,163, shift passes |
| LEF abstract | equal to release 1.0's | | the same file |
| Equivalence to the patched RTL | proved | | sign-off equiv and rtl; the equivalence tool in two steps |
| Testbench, 12 runs | pass | 12 of 12 | 12 of 12 on the patched RTL; nine bad variants caught |

## ECO 2 (release 1.2)

![ECO 2 cells](doc/img/eco2.png)

The picture (`make eco2-picture`) shows the whole block with everything
hidden but the SRAMs and the cells that ECO 2 changed: one size down in
green, LVT to RVT in place in yellow. The removed hold buffers' sites are
filled again.

ECO 2 is signed off by its own configuration
(`signoff/naknek_spm_eco2.toml`), which includes the same locked limits,
holds ECO 1's ports, pins, pin order, outline, placement and clock tree to
its final DEF with the removed hold buffers excepted, and sets goals from
the estimate that `make eco2-estimate` derives before the stage (record
ECO 2 in runs/). The passes, their order and the estimate are described
there. Its figures against release 1.1 are listed below, from the release
run `release-1.2` and the project's checks on the same layout; they equal
those of `eco2-so1` and `eco2-record` on the working build.

| Target | Limit | Release 1.1 | Release 1.2 (ECO 2) |
|---|---|---|---|
| Cells moved | 0 | | 0 |
| Cells added | 0, twice the estimate of 0 | | 0 |
| Cells removed, resized | none | | 1,409 hold buffers; 7,944 resized (5,369 one size down, 2,575 LVT to RVT in place) |
| Nets routed again | none | | 15,410 |
| Power, workload at TT | <= 74.611 mW (estimated saving 0.069 mW, half of it) | 74.646 mW | 74.508 mW |
| Macro, clock, leakage, combinational, sequential power | none | 67.649, 2.666, 2.082, 2.331, 1.999 mW | 67.646, 2.671, 2.078, 2.197, 1.994 mW |
| Standard-cell area | <= 8,770.0 um2 (estimated saving 186.8 um2, half of it) | 8,863.5 um2 | 8,682.6 um2 |
| Hold buffers (SRAM, port, scan, clk flops) | none | 3,890 (1,841, 1,339, 379, 331) | 2,481 (876, 1,220, 186, 199) |
| LVT and RVT logic cells | SLVT 0 | 6,843 and 55,978 | 3,461 and 57,951 |
| Setup, `clk` at SS, `func` | >= 0 | +63.5 ps | +28.1 ps |
| Hold, both modes, every corner | >= 0 | +13.2 ps | +8.7 ps |
| Static IR drop, worst rail | <= 2% | 1.02% | 1.02% |
| Port register skew to the mean | <= 58.8 ps | 17.4 ps | 18.4 ps |
| Wire length | none | 740,811 um | 741,304 um |
| Scan | 8 chains within 11 elements | 1,155 to 1,163, shift passes | the same chains, shift passes |
| LEF abstract | equal to release 1.0's | the same file | the same file |
| Equivalence | ECO 1's routed netlist | | proved by the equivalence tool; sign-off equiv and rtl against revision 2 |
| Testbench, 12 runs | pass | 12 of 12 | 12 of 12 with the erratum check; two bad variants caught |

## Fast grade (1.0 GHz)

![Fast grade routed layout](doc/img/fast_routed.png)

The fast grade, configuration `naknek_spm_fast`, implements the revision 2
RTL again for a 1.0 GHz `clk` in the same site: release 1.0's outline,
pins, layers, M7 reservation, supply pins and floorplan, with its own
settings (`fast/settings.tcl`, `fast/layer_rc.tcl`,
`constraints/naknek_spm_fast.func.sdc`) and build folder (build/fast).
`make fast-TARGET` runs any target for it. Its logic is mapped to LVT,
synthesis infers no nested clock gates and builds for speed, and hold
delay for SRAM inputs goes on the branches ahead of each select (run
record Fast Grade, and the Naknek-SPM Specification, section 9). Its
figures below come from the release run `release-1.3` (commit f54b9b4),
which gave SIGNOFF PASS with the release bars on `naknek_spm_fast` (29
checks passed), and the project's checks on the same layout. Release 1.2's
figures are given beside them for the base grade.

| Target | Limit | Release 1.2 (850 MHz) | Fast grade (`fast-1`) |
|---|---|---|---|
| Setup, `clk` at SS, `func` | >= 0 | +28.1 ps at 1.176 ns | +53.3 ps at 1.0 ns |
| Hold, both modes, every corner | >= 0 | +8.7 ps (FF) | +11.1 ps (FF) |
| Shift mode setup, 100 MHz | >= 0 | +4.83 ns | +4.86 ns |
| Port register skew to the mean | <= 5% of the period | 18.4 ps (58.8 allowed) | 10.5 ps (50 allowed) |
| Clock arrival at SS (mean, sign-off clocks check), skew, clock-pin slew | none | 273 ps, 30 ps, 32.2 ps | 262 ps, 21 ps, 26.8 ps |
| Clock gates, nested | none | 768, 420 | 348, 0 |
| Core accepts per cycle, fill beats per cycle | >= 4.0, >= 1.0 | 4.0, 1.0 | 4.0, 1.0 (bench at 1.0 ns) |
| Load latency | <= 5 cycles | 4 cycles | 4 cycles, also next to a bank's idle write-back |
| Die area | 38,580 to 38,585 um2 | 38,582.6 um2 | 38,582.6 um2, the same outline |
| Starting utilization | 52% (base), measured (fast) | 51.98% | 52.42%, measured |
| Final utilization | none | 54.4% | 55.0% |
| Standard cells | at most 100,000 (fast) | 51,247 synthesized, 61,412 placed | 53,586 synthesized, 64,687 placed |
| LVT, RVT, SLVT cells | SLVT <= 35% | 3,461, 57,951, 0 | 16,451, 48,236, 0 (SLVT 0%) |
| Static IR drop, VDD and VSS | <= 2% per rail | 0.79%, 1.02% at 1.8 mW a SRAM | 0.92%, 1.20% at 2.12 mW a SRAM |
| Power, workload at TT | none | 74.51 mW | 87.62 mW, an estimate (see below) |
| Standard-cell area | none | 8,682.6 um2 | 8,911.5 um2 |
| Hold buffers (SRAM, port, scan, clk flops) | none | 2,481 (876, 1,220, 186, 199) | 4,233 (1,544, 1,511, 816, 362), none at an SRAM pin |
| Wire length, overflow, router violations, DRC | none | 741,304 um, 0, 0, none | 730,875 um, 0, 0, none in the draw |
| Coverage, lines and branches | >= 90% | 99.5%, 99.0% | 99.5%, 99.0% |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 (the survivor is the one proved equivalent) |
| Scan | 8 chains, nearly equal | 1,155 to 1,163 | 1,158 each, shift passes |
| LEF abstract pins | release 1.0's | the same file | all 1,015 equal to release 1.0's (`fast-check-abstract-pins`) |
| Flow results: global-route slack within 30 ps of sign-off, WNS | >= 90% of the 1,000 worst endpoints, within 20 ps | 99.8%, +16.6 ps (`release-1.0`) | 98.4%, 59.9 against 53.3 ps (+6.6); no endpoint that met a stage's margin fails at sign-off |

The power on the workload at TT splits, in mW, into 79.20 in the SRAMs
(the specification's 2.12 mW at full activity for each of the 16, with
45.28 mW from the SRAM view's own power on the workload), 3.27 in the clock
network, 2.41 in sequential and 2.73 in combinational cells. Leakage is
2.11 mW of the total. Release 1.2 gave 67.65, 2.67, 1.99 and 2.20 mW on its
workload at 1.176 ns, with 2.08 mW of leakage. As for the base grade, the
SRAM figures rest on the SRAM's typical view and are estimates.

## 16 KB derivative (`naknek_spm_16k`)

![16 KB derivative routed layout](doc/img/16k_routed.png)

The derivative `naknek_spm_16k` is the same block with half the near
memory: 16 KB as 256 lines in sixteen `fakeram7_128x64` macros, with the
four core ports, the fill and write-back ports, the AHB-Lite slave,
`NUM_TAGS` = 28, and every clock, mode, timing, test, layer and power rule
of the 32 KB block. It is a block of its own, with its own outline, pins
and views named `naknek_spm_16k`, and is not a drop-in for the 32 KB site.
Its RTL is revision 3, a patch on revision 2 (`16k/rtl.patch`): the line
count is a parameter (512 by default), the SRAM wrapper takes the macro
that fits the depth, a read-only `LINE_COUNT` register sits at 0x03C, and
written line fields keep every bit, so that line 256 is refused with code 3
(Naknek-SPM Specification, section 10, and Interface Datasheet, section
12). Its settings are in 16k/ (`settings.tcl`, `layer_rc.tcl`,
`design.json`, `tb.patch`), its constraints in
`constraints/naknek_spm_16k.*.sdc`, and `make 16k-TARGET` builds it in
build/16k. The released configurations read none of these files.

**Status: signed off, with one open item.** Run `16k-final` (commit
e76abee, the layout of run `16k-6`) gave SIGNOFF PASS on `naknek_spm_16k`
and wrote the derivative's rows of runs/signoff.csv; its figures are below.
The project's checks on the same layout passed but for the tile check
listed under Open items below. Two clean checkouts rebuilt that layout
byte for byte (final DEF e622282f...): run `16k-clean` (commit 74c2e86)
and run `16k-clean-2` (commit b381daf), which gave SIGNOFF PASS with 29
checks, the lock compared (antenna, frozen, rebuilt, levels, faults not
applicable), and the same figures. `make signoff` from a clean checkout
did not run to its end; its parts ran on clean clones, and where each
stopped is in the run record 16 KB Derivative: Trial, Freeze and Closure,
section 4.7. The landing checks (`make ci`, run by `.ci/run` on a clean
clone with an empty home folder) passed 18 of 18 on commit dcde2b0, the
derivative's included, in 25.5 minutes while three other runs shared the
machine (18.6 minutes alone, on commit 92dc275). Release 1.4 is not made:
the die area joins the derivative's locked limits first, and a release run
of `make signoff` then rebuilds releases 1.0 to 1.3 and the derivative from
a clean checkout.

| Target | Limit | 32 KB block, release 1.2 | Derivative, `16k-final` |
|---|---|---|---|
| Setup, `clk` at SS, `func` | >= 0 at 1.176 ns | +28.1 ps | +151.0 ps |
| Hold, both modes, every corner | >= 0 | +8.7 ps (FF) | +11.9 ps (FF) |
| Shift mode setup, 100 MHz | >= 0 | +4.83 ns | +4.83 ns |
| Port register skew to the mean, clock-pin slew | <= 58.8 ps, <= 60 ps | 18.4 ps, 32.2 ps | 16.5 ps, 31.1 ps |
| Clock arrival at SS (mean), skew | none | 273 ps, 30 ps | 248 ps, 35 ps |
| Core accepts per cycle, fill beats per cycle | >= 4.0, >= 1.0 | 4.0, 1.0 | 4.0, 1.0 |
| Load latency | <= 5 cycles | 4 cycles | 4 cycles |
| Die, outline | 3:2 at 52%, fixed at RTL freeze | 240.570 x 160.380 um, 38,582.6 um2 | 192.186 x 128.520 um, 24,699.7 um2 (ratio 1.4954), in phase with the 32 KB die for mirrored copies |
| Starting and final utilization | 52% within 0.5 points | 51.98%, 54.4% | 52.26%, 56.29% |
| Standard cells | at most 92,000 (derivative) | 51,247 synthesized, 61,412 placed | 41,116 synthesized (7,574 registers), 51,852 placed |
| LVT, RVT, SLVT cells | SLVT <= 35% | 3,461, 57,951, 0 | 9,333, 42,519, 0 |
| Clock gates | none | 768 | 714 |
| Hold buffers (SRAM, port, scan, clk flops) | none | 2,481 (876, 1,220, 186, 199) | 4,365 (2,876, 1,021, 344, 124), none at an SRAM pin |
| Static IR drop, VDD and VSS | <= 2% per rail at 1.8 mW a SRAM | 0.79%, 1.02% | 1.02%, 1.37% at 1.8 mW a SRAM |
| Power, workload at TT | none | 74.51 mW | 74.68 mW, an estimate |
| Standard-cell area | none | 8,682.6 um2 | 7,268.2 um2 |
| Wire length, overflow, router violations, DRC | none | 741,304 um, 0, 0, none | 563,267 um, 0, 0, none in the draw of 52 windows |
| Coverage, lines and branches | >= 90% | 99.5%, 99.0% | 99.5%, 98.8% |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 27 of 30, 19 of 20 (survivors argued in Naknek-SPM Verification, section 9.3) |
| Scan | 8 chains, nearly equal | 1,155 to 1,163 | 946 to 947 flops, shift passes on the routed netlist |
| Flow results: global-route slack within 30 ps of sign-off, WNS | >= 90% of the 1,000 worst, within 20 ps | 99.8%, +16.6 ps (`release-1.0`) | 100.0% (mean -1.2 ps), 148.9 against 151.0 ps (-2.1); no endpoint that met a stage's margin fails at sign-off |

The power on the workload at TT splits, in mW, into 67.61 in the SRAMs (the specification's 1.8 mW at full activity for each of the 16 added to the SRAM view's own power on the workload), 2.61 in the clock network, 2.12 in sequential and 2.34 in combinational cells, with 2.08 mW of leakage. Release 1.2 gave 67.65, 2.67, 1.99 and 2.20 mW. The SRAM figures rest on the SRAM's typical view and are estimates.

## Hold and clock-tree buffers

The routed block holds 3,890 hold buffers (267 um2) and 2,079 clock-tree
cells. `make buffer-census` sorts them by path class and tree level (run
record Hold and Clock-Tree Buffers). Two flow and constraint causes were
fixed on the way to `full6`, which took the hold buffers down from 6,347
(430 um2) on `full5`. The scan chains were stitched before the tree existed
and crossed leaf clusters at 5,846 hops, which carried 2,694 scan hold
buffers. The tree stage now orders each chain by leaf, which leaves 1,870
such hops and 366 buffers. The shift mode also timed hold on functional D
paths between `clk` and `hclk` that carry nothing while shifting (371
buffers), and it now checks their setup only. The rest come from the specification's
minimum input delay of 0 (1,339 at the ports), the SRAM view's 50 ps hold
time (1,841 at SRAM inputs), scan hops between leaves (379) and flop paths
(331), and were left alone. The `clk` tree ends in 1,514 leaf buffers,
because the tree builder starts a subtree below each of the 768 clock gates
from synthesis (420 of them below another gate). Its insertion delay to
the flops is 288 to 320 ps late at SS, and no flow or constraint error was
found in it.

## Flow results

Both flow results of the specification are measured on the run above by
`make correlate` and `make rc-fit` (run records of `full2` to `full6` and
Release 1.0).

| Result | Limit | Measured on `release-1.0` (as on `full6`) | Fast grade, `release-1.3` | 16 KB derivative, `16k-final` |
|---|---|---|---|---|
| Global-route slack within 30 ps of sign-off slack, 1,000 worst endpoints | >= 90% | 99.8% (mean +9.8 ps) | 98.4% (mean +12.8 ps) | 100.0% (mean -1.2 ps) |
| Global-route WNS against sign-off WNS | within 20 ps | 80.0 against 63.4 ps (+16.6) | 59.9 against 53.3 ps (+6.6) | 148.9 against 151.0 ps (-2.1) |
| Endpoints that met a stage's margin and fail at sign-off | none | none, at every stage | none, at every stage | none, at every stage |
| Stage margins against the largest loss of each stage's 1,000 worst endpoints | margin covers loss after global route | covered after global route (28.6 of 30 ps) and routing; the placement and tree margins did not cover the 180 and 156 ps that the area trade after global routing spent on purpose | covered after global route (32.3 of 45 ps) and routing (no endpoint lost slack), and at the tree (92.4 of 115 ps); the placement margin did not cover 137.9 ps | covered at every stage (place 132.4 of 135, tree 27.7 of 115, global route 12.2 of 40 ps; no routed endpoint lost slack) |

The per-layer R and C used before routing are in `flow/layer_rc.tcl`,
fitted by `flow/fit_layer_rc.py` to the sign-off extraction against
global-route lengths; the margins are in `flow/pnr_setup.tcl` and derived
in the specification, section 4.5. The fast grade's are in
`fast/layer_rc.tcl` (the base grade's values) and `fast/settings.tcl`,
derived in the specification, section 9.7. The derivative's are in
`16k/layer_rc.tcl` and `16k/settings.tcl`, derived in the specification,
section 10.8, and refitted with the vias on run `16k-5`, on which the first
result missed (87.1% within 30 ps; run record 16 KB Derivative, section
4.4).

## Hand-off views

`make views` builds the views that the tile team loads, in build/views,
from the final database and, within `make signoff`, from the sign-off
extraction. How each was made and checked, and how the tile places, feeds,
clocks and times the block, are in the Naknek-SPM Integration Notes
([doc/integration.rst](doc/integration.rst)). On the release run:

| View | Checked by | Result on `release-1.0` |
|---|---|---|
| LEF abstract, 216,606 bytes (58 MB from the generic writer) | every pin equal to the database, M9 supply pins, M1 to M6 covered, 154 stripes open, read alone; two copies of it routed in a small tile, in R0 and beside an MY copy | pass; eight damaged copies, the blocked abstract and an MY copy on one M5 track pattern fail |
| SDC of each mode at SS, TT and FF, with every port delay stated | read with the netlist, SPEF and Liberty alone: no warning, nothing unconstrained, 78 path groups equal to the sign-off SDC's | pass; a misspelled port and a dropped output delay fail |
| Liberty models of both modes at SS, TT and FF, with port budgets for one instance | one instance in a wrapper against the routed block, every port bit | within 1.06 ps (3 allowed), 10.19 ps with port drivers (12 allowed); a scaled model fails |
| GDS, netlist, SPEF | the sign-off run on the same layout | SIGNOFF PASS |

A mirrored (MY) copy needs a second M5 track pattern in the tile, because
its stripes and its M5 pins cannot both sit on the kit's tracks
(Integration Notes, section 2.3).

## Own checks

`make signoff` runs the sign-off command, then these scripts of the
project, each of which was seen to fail on a bad input:

| Check | Target |
|---|---|
| `check-floorplan` | frozen die, starting utilization, outline, SRAM rows and orientation, keep-outs, pin sides, routing layers, M7 reservation and scan chains on the placed design; a turned SRAM and a die grown by forty rows must fail |
| `check-routed` | the same on the final DEF with routed wires and no signal on M8 or M9, then the SLVT share (at most 35%), final utilization and port-flop clock arrivals; a copy with 40% SLVT must fail |
| `views` | hand-off views, then three checks: the LEF abstract (every pin exact, supply pins on M9, M1 to M6 covered, reserved M7 stripes open, under 1 MB, reads alone), the portable SDC of each mode and corner (reads with the views alone, nothing unconstrained, slacks equal to the sign-off SDC's) and each timing model in a wrapper (port slacks within 3 ps of the routed block, 12 ps with port drivers); damaged copies of each view must fail |
| `xcheck` | short four-state simulation in which no control output is unknown after reset |
| `scan-sim-bad`, `scan-sim` | scan shift through all eight chains of the routed netlist, clocks in phase and `hclk` leading; a broken chain link must fail |
| `correlate` | global-route slack against sign-off slack, and the stage margins with their reasons; a shifted set of slacks and a margin without a reason must fail |
| `rc-fit` | per-layer R and C fitted to the sign-off extraction (a measurement) |
| `mutant-proof` | k-induction proof that the surviving control mutant is equivalent to the core port; a non-equivalent mutant of the same line must fail with a trace |
| `buffer-census` | hold buffers by path class and mode, clock-tree cells by level; fails on a missing input or an unclassified buffer |

Skew and insertion delay at the port registers are judged by the sign-off
clocks check; `check-routed` reports them from the flow's own timing.

On the ECO's layout `make signoff` runs these, each also seen to fail on a
bad input:

| Check | Target |
|---|---|
| `eco1-check-routed`, `eco1-scan-sim`, `eco1-views` | the routed checks, the scan shift through all eight chains and the hand-off views with their checks, on the ECO's layout; the abstract must be the same file as release 1.0's |
| `eco1-xcheck` | the four-state check on the patched RTL |
| `eco1-eq` | the patched RTL against its synthesis, and that netlist against the ECO's routed netlist, with the equivalence tool; the release's netlist must be found different, searched from both resets |
| `eco1-mark-proof` | k-induction proof of the count's per-port mark over the patched core port; a wrong reference must fail |
| `eco1-bench-bad` | nine bad variants of the patched RTL, each of which a bench run must catch |
| `eco1-repair-demo` | the routed repair stage acting on a copy of the ECO's database with a raised hold margin |

On ECO 2's layout it runs these, each also seen to fail on a bad input where
it judges:

| Check | Target |
|---|---|
| `eco2-estimate` | the expected savings, from ECO 1's sign-off extraction and power table and a trial of the hold pass (a measurement) |
| `eco2-check-routed`, `eco2-scan-sim`, `eco2-views` | the routed checks, the scan shift through all eight chains and the hand-off views with their checks; the abstract must be the same file as release 1.0's |
| `eco2-eq` | ECO 2's routed netlist against ECO 1's with the equivalence tool; a copy with an output buffer made an inverter must be found different |
| `eco2-census` | the hold and clock-tree buffer census of ECO 2's layout |
| `eco2-vt-twins` | every LVT master swapped in place has the RVT twin's size, pins and obstructions in the LEFs; a copy with moved pins must fail |
| `eco2-bench-bad` | two bad variants of the revision 2 RTL, each of which the erratum check must catch |

Then the fast grade is built and signed off with the checks below, each
also seen to fail on a bad input where it judges, and `check-released`
compares the final DEFs of releases 1.0 to 1.3 with their recorded SHA-256
sums (a copy of release 1.0's DEF with one added byte must fail):

| Check | Target |
|---|---|
| `check-floorplan`, `check-routed`, `views`, `xcheck`, `scan-sim-bad`, `scan-sim`, `correlate`, `rc-fit` | as for the base grade, on the fast grade's layout and with its constraints; the starting utilization is held to the figure measured on the fixed outline (52.42%) |
| `buffer-census-bad` | the census, which in this grade also fails on a hold cell at an SRAM address, `ce_in` or `we_in` pin; a copy with one such cell must fail |
| `eq-routed` | the RTL against the fast grade's synthesis, and that netlist against its routed netlist, with the equivalence tool; a copy with an output buffer made an inverter must be found different |
| `fast-check-abstract-pins` | every pin of the fast grade's abstract equal to release 1.0's; a copy with moved pins must fail |
| `fast-bench-bad` | two bad variants of the revision 2 RTL whose idle write-back delays a load, each of which the new bench case must catch; run by `make signoff` (Naknek-SPM Verification, section 8.2) |

Last, the 16 KB derivative is built and signed off in build/16k
(`16k-signoff-grade`, with the fast grade's list of checks on its layout),
then:

| Check | Target |
|---|---|
| `16k-bench-bad` | two bad variants of revision 3, one dropping bit 8 of the first line, one giving 0x200 from `LINE_COUNT` at 256 lines, each caught by the line-range checks' own message |
| `16k-bench-512` | the derivative's bench on revision 3 at 512 lines, all twelve runs |
| `16k-rev3-eq`, `16k-rev3-eq-bad` | revision 3 at 512 lines proved equal to revision 2 under the AHB read constraint; a revision 3 with its core ports ready in reset found different |

## Open items and known weaknesses

`signoff/pending` holds one row, the derivative's tile check (below). The
items below are known and left open.

- The 16 KB derivative's tile check (`make 16k-views`) fails: in the
  check's fixed tile, two of the four nets over the copies' reserved M7
  stripes are routed around a copy (220.904 and 176.640 um for 148.856
  um). `make 16k-tile-scan` (run `16k-tile-scan`) shows them on their
  tracks at 9 of 13 tile margins above and below the copies and with the
  global router's first routes kept; the 32 KB block's abstract, with the
  same M7 obstructions, passes at every margin (`make fast-tile-scan`).
  Moved to tracks 3 or 4 of the same stripes, the two nets stay on their
  tracks. The detour comes from the global router's cell columns that
  hold only two or three of a stripe's tracks, not from the abstract. Two attempts were
  made; the third cause weighed, the copies' place on the router's grid,
  was measured and not taken as a fix (run record 16 KB Derivative: Trial,
  Freeze and Closure, section 4.3).
  The check stays as it is and fails, so `make signoff` fails on the
  derivative. The view checks that follow it in `make views` now run
  before it.
- `make signoff` did not run to its end from a clean checkout. Run
  `make-signoff-2` (commit b381daf) gave SIGNOFF PASS on releases 1.0,
  1.1 and 1.2, with every project check passing but `eco1-eq` (next item),
  and was stopped for lack of time as the fast grade began. The fast
  grade and the derivative (its tile check aside) passed on clean clones
  of their own (`fast-clean`, `16k-clean-2`), and `make
  check-released` ran on a build folder assembled from those runs' four
  final DEFs, all equal to the recorded sums (run record 16 KB Derivative,
  section 4.7).
- `eco1-eq` failed in both clean runs of `make signoff`: the equivalence
  checker left its bad case (release 1.0's netlist against ECO 1's routed
  netlist, registers free) undecided, where five reruns on an earlier
  machine had decided it. The bad case is now searched from both resets,
  which decided it in three runs of three (the tools' README in tools/); the good
  proofs keep registers free. `make eco1-eq` with the change passed on a
  copy of `make-signoff-2`'s build folder, not within a whole `make
  signoff` run.
- The proof of revision 3 against revision 2 is a sequential miter with
  open tools, since the equivalence checker left one point undecided
  (tools/README.rst). It compares zero-delay RTL with the reset
  synchronizers powered up asserted; glitches, metastability and scan
  mode are outside it.
- Four of the derivative's mutants survive, each argued in the Naknek-SPM
  Verification, section 9.3, to change no output; none was proved.
- The four-state pessimism of the write buffer's idle term is fixed only in
  revision 3. Revisions 1 and 2 keep it; their own benches do not reach it.
- The derivative's first flow result held on `16k-trial`, `16k-3` and
  `16k-final` but missed on `16k-5` (87.1%), when the global-route repair
  had traded its slack down to +82.7 ps. Run `16k-final`'s repair traded
  little, so it does not show how much of its 100% the via refit gave.
- The derivative's power and IR drop rest on the SRAM's typical view and
  are estimates, as for the 32 KB block. The simulator runs of its bench
  (`make 16k-bench-sim`) were not made.

- Revisions 1 and 2 return code 4 (or 8 for a REGION_CMD) from a command
  served in the cycle after an overlapping tag closes, because the fill
  tracker's overlap flag is registered. The RTL stays as it is; the
  Interface Datasheet states it as an erratum (section 8.3) and ECO 2's
  bench checks the same-tag case. The other-tag and region cases are
  characterized from a trace but not checked at the pins, where they look
  like a command served a cycle earlier.
- A write to `PARK_COUNT` that lost the parks of its own cycle would look at
  the pins like a write served a cycle later, so the bench checks the
  write rule as a bound and cannot catch that fault.
- The ECO's tap buffers add one pin to each port's parked flag, which costs
  8.5 to 11 ps on the arbitration paths that start there (estimated by a
  lumped load on the release's extraction). The ECO's sign-off setup slack
  is that of release 1.0.
- One proof from the patched RTL to the ECO's routed netlist found no
  register relation in 30 minutes, so the equivalence tool proves it in two
  steps through the patched RTL's own synthesis.
- ECO 2's sign-off hold slack at FF is +8.7 ps, met but under the 10 ps
  that the flow's routed margin aims for: sign-off reads it 1.3 ps under
  the flow's extraction here, where it read ECO 1 1.4 ps over.
- ECO 2's estimate read half the power saving that sign-off measured, since
  it leaves out switching power. Its hold part is timed on the flow's
  extraction, which reads about 8% more wire capacitance than sign-off's.
- The buffer census's slack less delay still marks 542 of the SRAM-input
  hold buffers of ECO 2 as not needed, but each of their chains broke the
  hold margin when it was taken out, so that figure is no guide there.

- The SRAM is the kit's black box with a typical timing view only: timing
  through it, its power and the IR drop are estimates, and DRC and LVS read
  it as its LEF pins.
- DRC is judged on a sample of windows, 85 of 425 a run. The draw of
  `full6` and eight more on the same layout (seeds 1 to 8, `make
  drc-draws`) passed, and together they judged 230 of the 425 windows.
  Each new draw added fewer windows, and the other 195, much of them over
  the SRAMs, were never judged.
- No capture mode with both clocks pulsed is defined or timed. The shift
  mode checks only setup on functional paths between `clk` and `hclk`.
- The surviving control mutant is proved equivalent on the RTL with the
  testbench's model of the clock gate cell, not on a netlist.
- Equivalence is proved with `scan_en` and `test_mode` at 0; scan is
  covered by the shift simulation only, and there is no ATPG.
- One four-state run on an intermediate RTL revision showed an unknown
  `req_ready`; it did not recur on the frozen RTL and its cause was not
  found.
- The abstract has been routed only in a small tile of two copies with 18
  nets, without supply connections, standard cells or a tile-level DRC. An
  MY copy needs a second M5 track pattern whose cost in the tile's routing
  capacity was not measured.
- With a driver on each input, the models read the longest input port nets
  up to 10.2 ps apart from the routed block (hold up to 6.3 ps better at
  FF), because a model has a lumped pin capacitance.
- The views are rebuilt by `make views` and are not kept in the
  repository. Rebuilt from the same layout and extraction, every view had
  the same SHA-256 but the GDS and SPEF, which differed only in their date
  fields.
- The per-layer RC values are effective values for global-route estimates,
  refitted on this block; they are not wire properties and need a refit
  when the floorplan changes.
- The fast grade met 1.0 ns at sign-off with LVT logic alone on its trial
  (+18.4 ps), so the plan's expected gap of 40 to 115 ps did not appear.
  The clock-gate and synthesis levers were kept for the margin they add.
- The fast grade's RC table is the base grade's. The release run's fit
  (`make rc-fit`) is a measurement, and the table was not refitted.
- A sign-off run of the fast grade beside the release run was stopped by
  the machine's memory limit. Two full sign-off runs at once exceed it.
- The fast grade's record rows in runs/signoff.csv are from run `fast-1`,
  before its pins were fixed. The release run's wire length was 1.99%
  under them, close to the record check's 2%.
- The census places SRAM hold cells that lie further up a branch than the
  select's input from their recorded hold paths, which keep the 20 worst
  endpoints of each cell.

## Using it

The flow needs the ASAP7 kit and OpenROAD flow scripts as installed on the
build machine, the open tools (Yosys, OpenROAD, Verilator, KLayout), the
`signoff` command (the project's sign-off), and the four tools named in
[tools/README.rst](tools/README.rst), which also says which one runs each
step.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (the test command) |
| `make bench` | the testbench runs in Verilator |
| `make model` | the protocol models (outside CI, needs the `rumur` package) |
| `make synth`, `make place`, `make gds` | synthesis, placement, clock tree, routing and GDS, with checkpoints in build/ |
| `make views` | hand-off views in build/views and their checks: GDS, netlist, SPEF, compact LEF abstract, portable SDC and Liberty models of both modes at SS, TT and FF, with a SHA-256 manifest |
| `make signoff` | everything from a clean checkout, then the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make scan-sim`, `make xcheck` | scan shift through all chains; four-state check of the control outputs |
| `make check-floorplan`, `make check-routed` | floorplan, pin, layer, scan and Vt targets on the placed and the routed design |
| `make mutant-proof`, `make buffer-census` | equivalence proof of the surviving mutant; hold and clock-tree buffer census of the routed block |
| `make drc-draws` | the DRC check alone on seeds 1 to 8, and the count of windows that they judged |
| `make correlate`, `make rc-fit` | slack correlation, margin table and RC fit against a sign-off run |
| `make eco1` | ECO 1: patched sources, synthesis of the patched RTL and of the delta, and the ECO's layout in build/eco1 |
| `make eco1-bench`, `make eco1-bench-sim` | the patched testbench on the patched RTL, in Verilator and the simulator |
| `make route-repair` | the routed repair stage alone |
| `make fast-TARGET` | any target for the 1.0 GHz grade, in build/fast (`make fast-gds`, `make fast-signoff-grade`, ...) |
| `make fast-bench`, `make fast-bench-bad` | the fast grade's testbench at clk 1.0 ns; its bad RTL variants of the idle write-back case |
| `make check-released`, `make fast-check-abstract-pins` | releases 1.0 to 1.3 final DEFs against their SHA-256 sums; the fast grade's abstract pins against release 1.0's |
| `make pin-table` | release 1.0's pin shapes for the fast grade's floorplan (fast/pins.tcl) |
| `make 16k-TARGET` | any target for the 16 KB derivative, in build/16k (`make 16k-gds`, `make 16k-signoff-grade`, `make 16k-views`, ...) |
| `make tile-scan` | the tile check at 13 tile margins above and below the copies, 7 beside them, with the global router's first routes kept, and with the nets of track 7 on tracks 3 and 4; a measurement for tracing a detour, not a check (`make 16k-tile-scan`, `make fast-tile-scan`) |
| `make 16k-bench`, `make 16k-bench-512`, `make 16k-bench-bad` | the derivative's bench at 256 lines, the same bench on revision 3 at 512 lines, its bad RTL variants |
| `make rev3-eq`, `make rev3-eq-bad` | revision 3 at 512 lines proved equal to revision 2 under the AHB read constraint; an altered copy found different |
| `make 16k-outline-step`, `make 16k-ir-trial` | the next 3:2 outline step from the last floorplan; the static drop estimate on the placed design |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/floorplan.rst](doc/floorplan.rst): outline, SRAM rows, pins, grid, bumps
- [doc/integration.rst](doc/integration.rst): placement, pins, supply, clocks, boundary timing, scan, views and flow hand-off for the tile
- [doc/models.rst](doc/models.rst): protocol models and their findings
- [doc/verification.rst](doc/verification.rst): testbench runs and figures
- [doc/design_review.rst](doc/design_review.rst): review findings and coverage
- [runs/runs.rst](runs/runs.rst): table of runs and their records
