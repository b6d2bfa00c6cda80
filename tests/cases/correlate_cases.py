#!/usr/bin/env python3
# ============================================================================
# correlate_cases.py
# Good and bad inputs for the slack correlation script
# ============================================================================

import random
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "correlate_slack.py"
COUNT = 40

MARGINS = """\
set setup_margin(place)  40 ;# room for later repair
set setup_margin(cts)    35 ;# room for later repair
set setup_margin(groute) 20 ;# covers the loss to sign-off
set setup_margin(route)  10 ;# floor for the ECO
set hold_margin(cts)     10 ;# covers the loss to sign-off
set hold_margin(groute)  10 ;# covers the loss to sign-off
set hold_margin(route)   5  ;# covers the loss to sign-off
"""

# A margin without its reason must stop the script
UNEXPLAINED = MARGINS.replace(" ;# floor for the ECO", "")

LAYER_RC = """\
set_layer_rc -layer M2 -resistance 4.6e-02 -capacitance 1.8e-01
set_wire_rc -signal -resistance 3.2e-02 -capacitance 1.7e-01
"""


def stage_report(slacks):
    lines = ["max_delay/setup group clk", "",
             "                                     Required  Actual",
             "Endpoint                               Delay   Delay   Slack",
             "------------------------------------------------------------"]
    for name, slack in slacks.items():
        verdict = "MET" if slack >= 0 else "VIOLATED"
        lines.append(f"{name} (DFFHQNx1_ASAP7_75t_R) 1100.00 {1100.0 - slack:.2f} "
                     f"{slack:7.2f} ({verdict})")
    return "\n".join(lines) + "\n"


def signoff_table(slacks, delay, check):
    lines = ["loaded\t100"]
    for name, slack in slacks.items():
        lines.append(f"slack\t{delay}\t{check}\t0\t{slack / 1000.0:.6f}\t{name}\tstart/QN")
    return "\n".join(lines) + "\n"


def build_case(folder, shift_share, margins=MARGINS):
    generator = random.Random(7)
    names = [f"u_block.reg[{index}]$_DFF_P_/D" for index in range(COUNT * 2)]
    signoff_setup = {name: 60.0 + generator.uniform(0, 200) for name in names}
    signoff_hold = {name: 20.0 + generator.uniform(0, 50) for name in names}
    shifted = set(generator.sample(names, int(shift_share * len(names))))
    reports = folder / "reports"
    reports.mkdir()
    for stage in ("place", "cts", "groute", "route"):
        offset = 40.0 if stage in ("groute",) else 0.0
        slacks = {name: slack + (offset if name in shifted else 0.0) + 5.0
                  for name, slack in signoff_setup.items()}
        (reports / f"{stage}_endpoints_setup.txt").write_text(stage_report(slacks))
        (reports / f"{stage}_endpoints_hold.txt").write_text(
            stage_report({name: slack + 2.0 for name, slack in signoff_hold.items()}))
    for mode, corner, table in (("func", "SS", signoff_table(signoff_setup, "max", "setup")),
                                ("func", "FF", signoff_table(signoff_hold, "min", "hold")),
                                ("shift", "FF", signoff_table(signoff_hold, "min", "hold"))):
        path = folder / "signoff" / "timing" / mode / corner
        path.mkdir(parents=True)
        (path / "sta.tsv").write_text(table)
    (folder / "margins.tcl").write_text(margins)
    (folder / "layer_rc.tcl").write_text(LAYER_RC)


def run_case(folder):
    command = [sys.executable, str(SCRIPT), "--reports", str(folder / "reports"),
               "--signoff", str(folder / "signoff"), "--margins", str(folder / "margins.tcl"),
               "--layer-rc", str(folder / "layer_rc.tcl"), "--count", str(COUNT),
               "--out", str(folder / "correlation.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    failures = 0
    for label, share, margins, expect_pass in (("good", 0.0, MARGINS, True),
                                               ("bad", 0.3, MARGINS, False),
                                               ("unexplained margin", 0.0, UNEXPLAINED, False)):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch)
            build_case(folder, share, margins)
            result = run_case(folder)
            passed = result.returncode == 0
            verdict = "as expected" if passed == expect_pass else "WRONG"
            print(f"{label} case: script {'passed' if passed else 'failed'}, {verdict}")
            if passed != expect_pass:
                print(result.stdout)
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
