#!/usr/bin/env python3
# ============================================================================
# lef_pins.py
# Pins of two LEF abstracts compared
# ============================================================================

import sys
from pathlib import Path


def pins(path):
    if not Path(path).is_file():
        sys.exit(f"lef_pins: FAIL, no abstract {path}")
    found = {}
    name = None
    lines = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            name, lines = words[1], []
        elif name and words == ["END", name]:
            found[name] = lines
            name = None
        elif name:
            lines.append(" ".join(words))
    if not found:
        sys.exit(f"lef_pins: no pins in {path}")
    return found


reference, candidate = sys.argv[1], sys.argv[2]
expected = pins(reference)
actual = pins(candidate)
faults = []
for name in sorted(set(expected) | set(actual)):
    if name not in actual:
        faults.append(f"pin {name} missing")
    elif name not in expected:
        faults.append(f"pin {name} added")
    elif expected[name] != actual[name]:
        faults.append(f"pin {name} differs")
for fault in faults[:20]:
    print(f"lef_pins: {fault}")
if faults:
    print(f"lef_pins: FAIL, {len(faults)} of {len(expected)} pins differ from {reference}")
    sys.exit(1)
print(f"lef_pins: PASS, {len(expected)} pins equal to {reference}")
