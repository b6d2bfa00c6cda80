#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin shapes of a floorplan DEF as a Tcl table
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if not units or not section:
    sys.exit(f"pin_table: no units or no PINS section in {source}")
scale = float(units.group(1))

lines = []
for entry in section.group(1).split(";")[:-1]:
    name = re.search(r"^\s*-\s+(\S+)", entry)
    if not name or "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
        continue
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not shape or not place or place.group(3) != "N":
        sys.exit(f"pin_table: unreadable pin entry in {source}: {entry.strip()[:120]}")
    layer = shape.group(1)
    x1, y1, x2, y2 = (int(value) for value in shape.group(2, 3, 4, 5))
    x, y = int(place.group(1)), int(place.group(2))
    lines.append(f"pin_shape {{{name.group(1)}}} {layer} {x + x1} {y + y1} {x + x2} {y + y2}")

if not lines:
    sys.exit(f"pin_table: no signal pins in {source}")
with open(target, "w") as handle:
    handle.write("# " + "=" * 76 + "\n")
    handle.write("# pins.tcl\n")
    handle.write("# Release 1.0's pin shapes, generated\n")
    handle.write("# " + "=" * 76 + "\n\n")
    handle.write("# Written by flow/pin_table.py from release 1.0's floorplan DEF (make\n")
    handle.write(f"# pin-table); do not edit. Shapes in database units ({int(scale)} a micron).\n\n")
    handle.write("proc pin_shape {name layer x1 y1 x2 y2} {\n")
    handle.write("    set block [ord::get_db_block]\n")
    handle.write("    set bterm [$block findBTerm $name]\n")
    handle.write("    if {$bterm eq \"NULL\" || [llength [$bterm getBPins]]} {\n")
    handle.write("        error \"pin table: port $name missing or already placed\"\n")
    handle.write("    }\n")
    handle.write("    set pin [odb::dbBPin_create $bterm]\n")
    handle.write("    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2\n")
    handle.write("    $pin setPlacementStatus PLACED\n")
    handle.write("}\n\n")
    handle.write("\n".join(lines) + "\n")
print(f"pin_table: {len(lines)} pins written to {target}")
