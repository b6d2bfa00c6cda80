#!/usr/bin/env python3
# ============================================================================
# broken_sdc.py
# Portable SDC copy with one port name or delay broken
# ============================================================================

# misspell: the port's name is misspelled in its maximum input delay only.
# drop: the port's maximum output delay line is left out.

import re
import sys

if len(sys.argv) != 5 or sys.argv[3] not in ("misspell", "drop"):
    sys.exit("usage: broken_sdc.py SDC OUTPUT misspell|drop PORT")
source, target, kind, port = sys.argv[1:5]

command = "set_input_delay" if kind == "misspell" else "set_output_delay"
pattern = re.compile(
    "^" + command + r" .* -max .*\[get_ports \{" + re.escape(port) + r"\}\]$")
wrong = port[0] + port[2] + port[1] + port[3:]

lines = open(source).read().split("\n")
hits = [number for number, line in enumerate(lines) if pattern.match(line)]
if len(hits) != 1:
    sys.exit(f"{source}: {len(hits)} maximum {command} lines for {port}, not one")

if kind == "misspell":
    lines[hits[0]] = lines[hits[0]].replace("{" + port + "}", "{" + wrong + "}")
else:
    del lines[hits[0]]

with open(target, "w") as handle:
    handle.write("\n".join(lines))
