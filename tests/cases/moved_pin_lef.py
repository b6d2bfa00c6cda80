#!/usr/bin/env python3
# ============================================================================
# moved_pin_lef.py
# Copy of a cell LEF with each pin's first shape moved
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = None
moved = False
out = []
for line in open(source):
    words = line.split()
    if words[:1] == ["PIN"] and len(words) > 1:
        pin, moved = words[1], False
    elif pin and words == ["END", pin]:
        pin = None
    elif pin and not moved and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)[:4]]
        indent = line[: len(line) - len(line.lstrip())]
        line = f"{indent}RECT {x1 + 0.018:.3f} {y1:.3f} {x2 + 0.018:.3f} {y2:.3f} ;\n"
        moved = True
    out.append(line)
open(target, "w").writelines(out)
print(f"moved_pin_lef: wrote {target}")
