#!/usr/bin/env python3
# ============================================================================
# damaged_model.py
# Timing model copy with one port's arcs damaged
# ============================================================================

import argparse
import re
import sys


def pin_span(text, pin):
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"damaged_model: no pin {pin}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    sys.exit(f"damaged_model: pin {pin} is not closed")


def scale_values(block, factor):
    def scale(match):
        numbers = [float(value) * factor for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'

    table = re.compile(r"(\s*cell_(?:rise|fall)\([^)]*\) \{\n\s*values\()(.*?)(\);)", re.S)
    return table.sub(lambda match: match.group(1)
                     + re.sub(r'"([^"]*)"', scale, match.group(2)) + match.group(3), block)


def drop_setup(block):
    groups = list(re.finditer(r"\n      timing\(\) \{.*?\n      \}", block, re.S))
    kept = [group for group in groups if "setup_rising" in group.group(0)]
    if not kept:
        sys.exit("damaged_model: the pin has no setup arc")
    return block.replace(kept[0].group(0), "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--scale", type=float, help="factor on the clock-to-output tables")
    parser.add_argument("--drop-setup", action="store_true", help="remove the first setup arc")
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()
    start, end = pin_span(text, options.pin)
    block = text[start:end]
    if options.scale is not None:
        damaged = scale_values(block, options.scale)
    elif options.drop_setup:
        damaged = drop_setup(block)
    else:
        sys.exit("damaged_model: give --scale or --drop-setup")
    if damaged == block:
        sys.exit(f"damaged_model: nothing changed on {options.pin}")
    with open(options.target, "w") as handle:
        handle.write(text[:start] + damaged + text[end:])
    print(f"damaged_model: {options.pin} damaged in {options.target}")


if __name__ == "__main__":
    main()
