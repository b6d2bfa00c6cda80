#!/usr/bin/env python3
# ============================================================================
# vt_twins.py
# LEF equality of the threshold-voltage twins that an ECO swapped
# ============================================================================

import argparse
import re
import sys

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)\b")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
IMPLANT = re.compile(r"\b(SLVT|LVT|RVT)(N|P)\b")


def read_macros(paths):
    """Each macro's size, pins and obstructions, with the flavour suffix
    taken off every name inside it."""
    macros = {}
    for path in paths:
        name = None
        body = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    body = []
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    macros[name] = body
                    name = None
                elif name:
                    body.append(" ".join(words))
    return macros


def geometry(body):
    """The lines that fix where metal and pins lie. The threshold implant
    layers (RVTN, LVTN and the like) are the flavour itself and are
    compared under one name."""
    kept = []
    for line in body:
        key = line.split()[0]
        if key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "END",
                   "DIRECTION", "USE", "PORT", "LAYER", "RECT", "POLYGON", "OBS", "SHAPE"):
            kept.append(IMPLANT.sub(r"VT\2", SUFFIX.sub("", line)))
    return kept


def swapped_cells(start_def, final_def):
    """Masters of each instance whose flavour changed between two DEFs.
    Fill is laid again under reused names, so it is left out."""
    def components(path):
        found = {}
        inside = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if inside:
                    words = line.split()
                    if len(words) >= 3 and words[0] == "-":
                        found[words[1]] = words[2]
        return found

    before = components(start_def)
    after = components(final_def)
    pairs = {}
    for name, master in after.items():
        old = before.get(name)
        if PHYSICAL.match(master):
            continue
        if old and old != master and SUFFIX.sub("", old) == SUFFIX.sub("", master):
            pairs[(old, master)] = pairs.get((old, master), 0) + 1
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="final_def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_macros(args.lef)
    pairs = swapped_cells(args.start_def, args.final_def)
    failures = 0
    lines = []
    for (old, new), count in sorted(pairs.items()):
        if old not in macros or new not in macros:
            lines.append(f"FAIL {old} -> {new}: no LEF macro")
            failures += 1
            continue
        if geometry(macros[old]) != geometry(macros[new]):
            lines.append(f"FAIL {old} -> {new}: size, pins or obstructions differ ({count} cells)")
            failures += 1
        else:
            lines.append(f"same {old} -> {new} ({count} cells)")
    if not pairs:
        lines.append("FAIL no threshold-voltage swap found between the two DEFs")
        failures += 1
    summary = (f"vt_twins: {'FAIL' if failures else 'PASS'}, {len(pairs)} master pairs, "
               f"{sum(pairs.values())} cells, {failures} pairs differ")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines + [summary]) + "\n")
    print("\n".join(line for line in lines if line.startswith("FAIL")) or "no pair differs")
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
