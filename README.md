# Naknek-SPM

Naknek-SPM is the 32 KB near-memory scratchpad of one processing tile: four
64-bit core ports, sixteen word-interleaved 256x64 SRAM banks, a fill port
with tagged out-of-order DMA tracking (`NUM_TAGS` = 28), a FLUSH and VALIDATE
region engine with a 128-bit write-back port, and an AHB-Lite register slave
on an asynchronous fabric clock. It is implemented flat as `naknek_spm` on
the ASAP7 kit, for an 850 MHz core clock at SS, 0.63 V, 100 C.

![Routed layout](doc/img/routed.png)

**Status: signed off.** `make signoff` on a clean checkout of commit e371ea4
(run `full5`) rebuilt the block from RTL to GDS, and the sign-off command
gave SIGNOFF PASS in both modes at every corner: 28 check groups passed,
and the rest did not apply (the kit has no antenna rules, the block has no
hardened blocks, frozen items, rebuilt views or listed faults, and the run
wrote the record). The project's own checks passed on the same layout, and
both flow results of the specification held on it. `signoff/pending` is
empty. The DRC deck judges a sample of 85 of the die's 425 windows, as the
command runs it.

The RTL is frozen at commit 828f7f3 (run record RTL Freeze), with a die of
240.57 x 160.38 um (38,582.6 um2) at a measured starting utilization of
51.98%.

## Targets and results

Sign-off is the installed `signoff` command; only SIGNOFF PASS counts. The
block is one level, so its sign-off timing is the flat timing. Unless a row
names another run, the figures come from the whole sign-off run `full5` and
the project's own checks on the same layout, built by `make signoff` from a
clean checkout of commit e371ea4 (records in runs/, table in Naknek-SPM Runs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk` at SS, `func` | >= 0 at 1.176 ns | +137.3 ps (extracted, 5% OCV) | `full5` |
| Hold, both modes, every corner | >= 0 | +9.5 ps (FF) | `full5` |
| Shift mode setup, 100 MHz | >= 0 | +4.83 ns | `full5` |
| Clock-pin slew at the typical corner | <= 60 ps | 33.4 ps | `full5` |
| Port register skew to the mean | <= 58.8 ps | 14.4 ps | `full5` |
| Core accepts per cycle | >= 4.0 | 4.0 | `full5` |
| Fill beats per cycle | >= 1.0 | 1.0 | `full5` |
| Load latency | <= 5 cycles | 4 cycles | `full5` |
| Outline, 3:2 at 52% starting utilization | fixed at RTL freeze | 240.57 x 160.38 um, 51.98% | `full5` |
| Final utilization | none | 55.3% (fill apart) | `full5` |
| Standard cells | about 50,000 | 51,236 synthesized, 64,829 placed | `full5` |
| SLVT share | <= 35% of cells | 0% | `full5` |
| Routing layers | signals M1 to M7, a third of M7 reserved | no signal on M8 or M9, reserved M7 stripes free in the layout and the abstract | `full5` |
| Static IR drop, 1.8 mW a SRAM | <= 2% per rail | 0.79% VDD, 1.02% VSS | `full5` |
| Power, workload at TT | none | 74.8 mW (67.7 in the SRAMs) | `full5` |
| Router violations, antennas, LVS | none | none (the kit has no antenna rules) | `full5` |
| DRC | none beyond a stock block | none | `full5` |
| Coverage, lines and branches | >= 90% | 99.5%, 99.0% | `full5` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control | `full5` |
| Scan | 8 chains, nearly equal | 1,155 or 1,156 flops, shift passes on the routed netlist | `full5` |

## Flow results

Both flow results of the specification are measured on the run above by
`make correlate` and `make rc-fit` (run records of `full2` to `full5`).

| Result | Limit | Measured on `full5` |
|---|---|---|
| Global-route slack within 30 ps of sign-off slack, 1,000 worst endpoints | >= 90% | 97.6% (mean +2.9 ps) |
| Global-route WNS against sign-off WNS | within 20 ps | 127.8 against 137.3 ps (-9.5) |
| Endpoints that met a stage's margin and fail at sign-off | none | none, at every stage |
| Stage margins against the largest loss of each stage's 1,000 worst endpoints | margin covers loss | covered after global route and routing; placement and tree slack is spent on purpose by later repair |

The per-layer R and C used before routing are in `flow/layer_rc.tcl`,
fitted by `flow/fit_layer_rc.py` to the sign-off extraction against
global-route lengths; the margins are in `flow/pnr_setup.tcl` and derived
in the specification, section 4.5.

## Own checks

`make signoff` runs the sign-off command, then these scripts of the
project, each of which was seen to fail on a bad input:

| Check | Target |
|---|---|
| `check-floorplan` | starting utilization, outline, SRAM rows and orientation, keep-outs, pin sides, routing layers, M7 reservation and scan chains on the placed design; a turned SRAM must fail |
| `check-routed` | the same on the final DEF with routed wires and no signal on M8 or M9, then the SLVT share (at most 35%), final utilization and port-flop clock arrivals; a copy with 40% SLVT must fail |
| `views` | hand-off views, with the LEF abstract holding no metal on a reserved M7 stripe; a fully blocked abstract must fail |
| `xcheck` | short four-state simulation in which no control output is unknown after reset |
| `scan-sim-bad`, `scan-sim` | scan shift through all eight chains of the routed netlist, clocks in phase and `hclk` leading; a broken chain link must fail |
| `correlate` | global-route slack against sign-off slack, and the stage margins; a shifted set of slacks must fail |
| `rc-fit` | per-layer R and C fitted to the sign-off extraction (a measurement) |

Skew and insertion delay at the port registers are judged by the sign-off
clocks check; `check-routed` reports them from the flow's own timing.

## Open items and known weaknesses

Nothing is pending in `signoff/pending`. The items below are known and
left open.

- The SRAM is the kit's black box with a typical timing view only: timing
  through it, its power and the IR drop are estimates, and DRC and LVS read
  it as its LEF pins.
- DRC is judged on a sample of windows, 85 of 425 a run. Besides `full5`'s
  draw, two more draws on the same layout (`signoff run --only drc --seed 2`
  and `--seed 3`) passed; how far the three draws overlap was not measured,
  and no run covered every window.
- One control mutant survives (the load enable of stage 2 in the core port).
  By reasoning, not by proof, it is equivalent (Naknek-SPM Verification,
  section 5).
- Equivalence is proved with `scan_en` and `test_mode` at 0; scan is
  covered by the shift simulation only, and there is no ATPG.
- One four-state run on an intermediate RTL revision showed an unknown
  `req_ready`; it did not recur on the frozen RTL and its cause was not
  found.
- Synthesis is redone by file dates in make; the layout stages go by
  content hashes.
- The per-layer RC values are effective values for global-route estimates,
  refitted on this block; they are not wire properties and need a refit
  when the floorplan changes.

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
| `make views` | hand-off views in build/views: GDS, netlist, SPEF, SDC, LEF abstract, Liberty at SS, TT and FF |
| `make signoff` | everything from a clean checkout, then the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make scan-sim`, `make xcheck` | scan shift through all chains; four-state check of the control outputs |
| `make check-floorplan`, `make check-routed` | floorplan, pin, layer, scan and Vt targets on the placed and the routed design |
| `make correlate`, `make rc-fit` | slack correlation, margin table and RC fit against a sign-off run |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/floorplan.rst](doc/floorplan.rst): outline, SRAM rows, pins, grid, bumps
- [doc/models.rst](doc/models.rst): protocol models and their findings
- [doc/verification.rst](doc/verification.rst): testbench runs and figures
- [doc/design_review.rst](doc/design_review.rst): review findings and coverage
- [runs/runs.rst](runs/runs.rst): table of runs and their records
