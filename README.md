# Naknek-SPM

Naknek-SPM is the 32 KB near-memory scratchpad of one processing tile: four
64-bit core ports, sixteen word-interleaved 256x64 SRAM banks, a fill port
with tagged out-of-order DMA tracking (`NUM_TAGS` = 28), a FLUSH and VALIDATE
region engine with a 128-bit write-back port, and an AHB-Lite register slave
on an asynchronous fabric clock. It is implemented flat as `naknek_spm` on
the ASAP7 kit, for an 850 MHz core clock at SS, 0.63 V, 100 C.

![Placed layout](doc/img/placed.png)

**Status: not signed off.** The RTL, testbench, protocol models and the flow
through placement are complete. The clock tree, routing, GDS and the full
sign-off run are open.

## Targets and results

The figures below are from the commit named in each row's run (see runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS `func` | 1.176 ns, WNS >= 0 | +101.6 ps placed, ideal clocks | `place-28` |
| Placed WNS within 5% of the period | >= -59 ps | +101.6 ps | `place-28` |
| Core accepts per cycle | >= 4.0 | 4.0 | sign-off `fn1` |
| Fill beats per cycle | >= 1.0 | 1.0 | sign-off `fn1` |
| Load latency | <= 5 cycles | 4 cycles | sign-off `fn1` |
| Outline | 3:2 at 52% starting utilization | 240.57 x 160.38 um, 51.98% | `place-28` |
| Standard cells | about 50,000 | 49,552 at 28 tags | `synth-28` |
| SLVT share | <= 35% of cells | 0% after placement | `place-28` |
| Routing layers | signals M1 to M7, a third of M7 reserved | M7 stripes free of metal after placement | `place-28` |
| Static IR drop | <= 2% per rail | open (not yet run) | |
| Hold at FF, clock tree, routing, DRC, LVS | sign-off | open (not yet run) | |
| Coverage, lines and branches | >= 90% | pass | sign-off `mut1` |
| Mutants caught | 26 of 30, 14 of 20 control | 24 of 30 (open), control pass | sign-off `mut1` |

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
| `make synth`, `make place` | synthesis and placement, with checkpoints in build/ |
| `make check-floorplan` | floorplan, pin, layer and scan targets on the placed design |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/floorplan.rst](doc/floorplan.rst): outline, SRAM rows, pins, grid, bumps
- [doc/models.rst](doc/models.rst): protocol models and their findings
- [doc/verification.rst](doc/verification.rst): testbench runs and figures
- [doc/design_review.rst](doc/design_review.rst): review findings and coverage
- [runs/runs.rst](runs/runs.rst): table of runs and their records
