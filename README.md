# Naknek-SPM

Naknek-SPM is the 32 KB near-memory scratchpad of one processing tile: four
64-bit core ports, sixteen word-interleaved 256x64 SRAM banks, a fill port
with tagged out-of-order DMA tracking (`NUM_TAGS` = 28), a FLUSH and VALIDATE
region engine with a 128-bit write-back port, and an AHB-Lite register slave
on an asynchronous fabric clock. It is implemented flat as `naknek_spm` on
the ASAP7 kit, for an 850 MHz core clock at SS, 0.63 V, 100 C.

![Routed layout](doc/img/routed.png)

**Status: not signed off.** The RTL, testbench, protocol models and the
whole flow to a routed GDS are in place, and `make signoff` rebuilds it from
a clean checkout and runs the sign-off command. On the layout of the current
flow (`check4`, all checks but power, IR drop, simulation and mutants) only
two DRC rules of the supply grid fail (M6.W.2 and V7.M7.EN.1, on grid
shapes, no signal wire); they and the missing `runs/signoff.csv` record
stand in `signoff/pending`. The RTL is not yet frozen.

## Targets and results

Sign-off is the installed `signoff` command; only SIGNOFF PASS counts. The
block is one level, so its sign-off timing is the flat timing. The figures
below name the run that gave each (records in runs/, run table in
runs/runs.rst); `full1` is the first whole sign-off run, on the layout
before the fixes in its record, and `check4` is the layout that the flow of
commit dc5621d builds.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk` at SS, `func` | >= 0 at 1.176 ns | +72 ps (extracted) | `check4` |
| Hold, every mode and corner | >= 0 | +9.4 ps | `check4` |
| Placed WNS within 5% of the period | >= -59 ps | +101.6 ps | `place-28` |
| Clock slew at the typical corner | <= 60 ps | 32 ps | `check4` |
| Port register skew to the mean | <= 58.8 ps | 19 ps | `check4` |
| Core accepts per cycle | >= 4.0 | 4.0 | `full1` |
| Fill beats per cycle | >= 1.0 | 1.0 | `full1` |
| Load latency | <= 5 cycles | 4 cycles | `full1` |
| Outline | 3:2 at 52% starting utilization | 240.57 x 160.38 um, 51.98% | `place-28` |
| Standard cells | about 50,000 | 49,552 at 28 tags (synthesis) | `synth-28` |
| SLVT share | <= 35% of cells | 0% | `route-2` |
| Routing layers | signals M1 to M7, a third of M7 reserved | no signal above M7, reserved M7 stripes free of metal | `full1`, `route-2` |
| Static IR drop, 1.8 mW a SRAM | <= 2% per rail | 0.61% VDD, 0.80% VSS | `full1` |
| Router violations, opens, shorts, LVS | none | none | `full1` |
| DRC | none beyond a stock block | 2 grid rules open | `check4` |
| Coverage, lines and branches | >= 90% | 99.5%, 99.0% | bench sign-off run |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | bench sign-off run |

Not yet measured: the RC correlation of global-route slack to sign-off slack
and the per-stage margin table (Flow deliverables of the specification).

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
| `make signoff` | everything from a clean checkout, then the sign-off command and the project's own checks |
| `make scan-sim`, `make xcheck` | scan shift through all chains; four-state check of the control outputs |
| `make check-floorplan` | floorplan, pin, layer and scan targets on the placed design |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/floorplan.rst](doc/floorplan.rst): outline, SRAM rows, pins, grid, bumps
- [doc/models.rst](doc/models.rst): protocol models and their findings
- [doc/verification.rst](doc/verification.rst): testbench runs and figures
- [doc/design_review.rst](doc/design_review.rst): review findings and coverage
- [runs/runs.rst](runs/runs.rst): table of runs and their records
