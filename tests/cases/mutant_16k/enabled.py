#!/usr/bin/env python3
# ============================================================================
# enabled.py
# Module copy with gated clocks turned into enables
# ============================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: enabled.py SOURCE TARGET")
source, target = sys.argv[1:]

text = open(source).read()

# Gated clocks, and the clock each gate is fed from
gates = re.findall(r"spm_clock_gate\s+\w+\s*\(\s*\.clk\s*\((\w+)\)(?:.|\n)*?\.gated_clk\s*\((\w+)\)", text)
if not gates:
    sys.exit(f"{source}: no spm_clock_gate instance")

for gated, clock in dict((gated, clock) for clock, gated in gates).items():
    pattern = rf"always @\(posedge {gated}\) begin"
    found = len(re.findall(pattern, text))
    if found == 0:
        sys.exit(f"{source}: no register clocked by {gated}")
    text = re.sub(pattern, f"always @(posedge {clock}) if ({gated}) begin", text)
    print(f"{target}: {found} block(s) on {gated} now on {clock}")

if re.search(r"always @\(posedge (?!clk\b)\w+\)", text):
    sys.exit(f"{source}: a register is still on a clock other than clk")

open(target, "w").write(text)
