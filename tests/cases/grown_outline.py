#!/usr/bin/env python3
# ============================================================================
# grown_outline.py
# DEF copy with the die and core grown by forty rows
# ============================================================================

import re
import sys

EXTRA_ROWS = 40

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
rows = list(re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M))
if die is None or not rows:
    sys.exit(f"{source}: no DIEAREA or no ROW statements")

site = rows[0].group(1)
step = int(rows[0].group(6))
left = min(int(row.group(2)) for row in rows)
right = max(int(row.group(2)) + int(row.group(5)) * step for row in rows)
ys = sorted({int(row.group(3)) for row in rows})
height = ys[1] - ys[0]
top = ys[-1]
top_orient = [row.group(4) for row in rows if int(row.group(3)) == top][0]

added = []
orient = top_orient
for index in range(1, EXTRA_ROWS + 1):
    orient = "N" if orient == "FS" else "FS"
    added.append(f"ROW ROW_GROWN_{index} {site} {left} {top + index * height} {orient} "
                 f"DO {(right - left) // step} BY 1 STEP {step} 0 ;")

lx, ly, ux, uy = (int(value) for value in die.groups())
grown = f"DIEAREA ( {lx} {ly} ) ( {ux} {uy + EXTRA_ROWS * height} ) ;"
text = text[:die.start()] + grown + text[die.end():]
last = list(re.finditer(r"^ROW .*$", text, re.M))[-1]
text = text[:last.end()] + "\n" + "\n".join(added) + text[last.end():]
open(target, "w").write(text)
print(f"{target}: die and core grown by {EXTRA_ROWS} rows ({EXTRA_ROWS * height / 1000:.2f} um)")
