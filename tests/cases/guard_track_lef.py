#!/usr/bin/env python3
# ============================================================================
# guard_track_lef.py
# Abstract copy with a guard track opened beside each stripe
# ============================================================================

# The block's nearest M7 metal lies 0.096 um from each reserved stripe, so
# the track next to a stripe's outer track is free in the routed block. This
# copy pulls every M7 obstruction edge that faces a stripe back by one M7
# pitch, to the block's metal, so that a tile router sees ten free tracks a
# stripe. Only the tile scan reads it.

import re
import sys

M7_PITCH = 0.064

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
width = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))

out = []
layer = None
in_obs = False
moved = 0
for line in text.splitlines(keepends=True):
    words = line.split()
    if words == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obs and layer == "M7" and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = [float(value) for value in words[1:5]]
        if x1 > 0.0005:
            x1 += M7_PITCH
        if x2 < width - 0.0005:
            x2 -= M7_PITCH
        indent = line[: len(line) - len(line.lstrip())]
        line = f"{indent}RECT {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f} ;\n"
        moved += 1
    out.append(line)

if moved == 0:
    sys.exit(f"guard_track_lef: no M7 obstruction in {source}")
open(target, "w").writelines(out)
print(f"guard_track_lef: {moved} M7 obstructions moved back, wrote {target}")
