#!/usr/bin/env python3
# ============================================================================
# site_pins.py
# Signal pins of a LEF abstract against the site's pin table
# ============================================================================
"""Compare each signal pin of a LEF abstract with the pin table of the site.

The table (fast/pins.tcl, written by flow/pin_table.py from release 1.0's
floorplan) holds one shape a pin in database units. Every signal pin of the
abstract must have exactly that one shape, on that layer, and the two must
name the same pins. Supply pins are not in the table and are left out here.
"""

import re
import sys
from pathlib import Path

TABLE_LINE = re.compile(
    r"^pin_shape \{(\S+)\} (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$")
TABLE_UNITS = re.compile(r"Shapes in database units \((\d+) a micron\)")
SUPPLY_USES = {"POWER", "GROUND"}


class CheckError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise CheckError(f"no pin table {path}")
    text = path.read_text()
    units = TABLE_UNITS.search(text)
    if not units:
        raise CheckError(f"{path}: no database units")
    pins = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("pin_shape "):
            continue
        match = TABLE_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
        name = match.group(1)
        if name in pins:
            raise CheckError(f"{path}:{number}: pin {name} twice")
        pins[name] = [(match.group(2),) + tuple(int(value) for value in match.group(3, 4, 5, 6))]
    if not pins:
        raise CheckError(f"{path}: no pin_shape lines")
    return pins, int(units.group(1))


def read_abstract(path, scale):
    """Signal pin to its shapes, each (layer, x1, y1, x2, y2) in database
    units, in the order of the file."""
    if not path.is_file():
        raise CheckError(f"no abstract {path}")
    pins = {}
    name = None
    layer = None
    use = None
    shapes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if name is None:
            if words[0] == "PIN" and len(words) == 2:
                name, layer, use, shapes = words[1], None, None, []
            continue
        if words == ["END", name]:
            if use not in SUPPLY_USES:
                if not shapes:
                    raise CheckError(f"{path}:{number}: pin {name} has no shape")
                pins[name] = shapes
            name = None
        elif words[0] == "USE" and len(words) == 2:
            use = words[1]
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise CheckError(f"{path}:{number}: unparsed shape: {line.strip()!r}")
            values = [round(float(value) * scale) for value in words[1:]]
            shapes.append((layer,) + tuple(values))
        elif words[0] in ("POLYGON", "VIA"):
            raise CheckError(f"{path}:{number}: pin {name} has a {words[0]}, which the table cannot hold")
    if name is not None:
        raise CheckError(f"{path}: pin {name} has no END")
    if not pins:
        raise CheckError(f"{path}: no signal pins")
    return pins


def main():
    if len(sys.argv) != 3:
        print("usage: site_pins.py PIN_TABLE ABSTRACT_LEF")
        return 2
    table_path, abstract_path = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        table, scale = read_table(table_path)
        abstract = read_abstract(abstract_path, scale)
    except (CheckError, OSError, ValueError) as error:
        print(f"site_pins: FAIL: {error}")
        return 1

    faults = []
    for name in sorted(set(table) | set(abstract)):
        if name not in abstract:
            faults.append(f"pin {name} missing from the abstract")
        elif name not in table:
            faults.append(f"pin {name} not in the table")
        elif abstract[name] != table[name]:
            faults.append(f"pin {name}: {abstract[name]} against {table[name]}")
    for fault in faults[:20]:
        print(f"site_pins: {fault}")
    if faults:
        print(f"site_pins: FAIL, {len(faults)} of {len(table)} signal pins differ "
              f"from {table_path}")
        return 1
    print(f"site_pins: PASS, all {len(table)} signal pins of {abstract_path} equal "
          f"to {table_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
