#!/usr/bin/env python3
# ============================================================================
# derive_outline.py
# Next 3:2 outline step from a floorplan report
# ============================================================================

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 2.16


def read_report(path):
    values = {}
    patterns = {
        "std": r"^std cells\s+([0-9.]+)",
        "taps": r"^taps\s+([0-9.]+)",
        "srams": r"^srams\s+([0-9.]+)",
        "core": r"^core\s+([0-9.]+) x ([0-9.]+) um",
    }
    with open(path) as handle:
        for line in handle:
            for key, pattern in patterns.items():
                match = re.match(pattern, line)
                if match:
                    values[key] = tuple(float(group) for group in match.groups())
    missing = [key for key in patterns if key not in values]
    if missing:
        sys.exit(f"derive_outline: {path} has no {' '.join(missing)} line")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="reports/floorplan.txt of a floorplan run")
    parser.add_argument("--target", type=float, default=0.52)
    parser.add_argument("--ratio", type=float, default=1.5)
    args = parser.parse_args()

    values = read_report(args.report)
    core_w, core_h = values["core"]
    std = values["std"][0]
    srams = values["srams"][0]

    # Taps scale with the core's free rows, so their density is carried over
    tap_density = values["taps"][0] / (core_w * core_h - srams)
    needed = (std + srams - tap_density * srams) / (args.target - tap_density)

    best = None
    for rows in range(200, 1200):
        height = rows * ROW_HEIGHT
        die_h = height + 2 * CORE_MARGIN
        sites = round((die_h * args.ratio - 2 * CORE_MARGIN) / SITE_WIDTH)
        width = sites * SITE_WIDTH
        area = width * height
        error = abs(area - needed)
        if best is None or error < best[0]:
            best = (error, sites, rows, width, height)

    _, sites, rows, width, height = best
    die_w = width + 2 * CORE_MARGIN
    die_h = height + 2 * CORE_MARGIN
    taps = tap_density * (width * height - srams)
    utilization = (std + taps + srams) / (width * height)
    print(f"measured   std {std:.1f} um2, taps {values['taps'][0]:.1f} um2, srams {srams:.1f} um2 "
          f"on a {core_w:.3f} x {core_h:.3f} um core ({(std + values['taps'][0] + srams) / (core_w * core_h):.4f})")
    print(f"next core  {width:.3f} x {height:.3f} um, {sites} sites by {rows} rows")
    print(f"next die   {die_w:.3f} x {die_h:.3f} um, ratio {die_w / die_h:.4f}, "
          f"expected utilization {utilization:.4f}")


if __name__ == "__main__":
    main()
