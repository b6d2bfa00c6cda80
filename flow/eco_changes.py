#!/usr/bin/env python3
# ============================================================================
# eco_changes.py
# Cells that an ECO removed, resized or swapped, from two DEFs
# ============================================================================

import argparse
import re

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    """Each component's master and origin"""
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if inside and len(words) >= 3 and words[0] == "-":
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                origin = (int(place.group(1)), int(place.group(2))) if place else None
                found[words[1]] = (words[2], origin)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="final_def", required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    before = components(args.start_def)
    after = components(args.final_def)
    fill_at = {origin: name for name, (master, origin) in after.items() if PHYSICAL.match(master)}

    resized, swapped, freed = [], [], []
    for name, (master, origin) in before.items():
        if PHYSICAL.match(master):
            continue
        if name not in after:
            if origin in fill_at:
                freed.append(fill_at[origin])
        elif after[name][0] != master:
            same_size = SUFFIX.sub("", after[name][0]) == SUFFIX.sub("", master)
            (swapped if same_size else resized).append(name)
    for kind, names in (("resized", resized), ("swapped", swapped), ("freed", freed)):
        with open(f"{args.out_dir}/{kind}.txt", "w") as handle:
            handle.write("".join(name + "\n" for name in names))
    removed = sum(1 for name, (master, _) in before.items() if name not in after and not PHYSICAL.match(master))
    print(f"eco_changes: {len(resized)} resized, {len(swapped)} swapped in place, "
          f"{removed} removed ({len(freed)} of their sites start a fill cell)")


if __name__ == "__main__":
    main()
