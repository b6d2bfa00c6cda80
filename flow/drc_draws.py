#!/usr/bin/env python3
# ============================================================================
# drc_draws.py
# Windows covered by several sign-off DRC draws
# ============================================================================

"""Counts the distinct DRC windows that several draws of the sign-off deck
judged, from the window files that each draw leaves in its drc folder."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

SAME_WINDOW_UM = 2.0


# A window file holds the shapes that touch its window, so its centre is
# taken as the median centre of its layers, leaving out layers whose shapes
# run across the die. The same window gives the same file in every draw.
def window_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > die.width() / 2 or box.height() > die.height() / 2:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{path}: no layer outlines a window")
    xs.sort()
    ys.sort()
    return xs[len(xs) // 2], ys[len(ys) // 2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of the draws")
    parser.add_argument("--windows", type=int, default=425, help="windows on the die")
    args = parser.parse_args()

    centres = []
    for folder in args.folders:
        files = sorted(folder.glob("window*.gds"))
        if not files:
            print(f"drc_draws: no window files in {folder}")
            return 1
        drawn = 0
        new = 0
        for path in files:
            x, y = window_centre(path)
            drawn += 1
            if not any(abs(x - cx) < SAME_WINDOW_UM and abs(y - cy) < SAME_WINDOW_UM
                       for cx, cy in centres):
                centres.append((x, y))
                new += 1
        print(f"{folder}: {drawn} windows, {new} not judged by the draws before it, "
              f"{len(centres)} of {args.windows} so far")
    print(f"drc_draws: {len(centres)} distinct windows of {args.windows} "
          f"({100.0 * len(centres) / args.windows:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
