#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Core port copies with a changed stage 2 enable
# ============================================================================

import sys

ENABLES = {
    "stuck":   "1'b1",
    "advance": "advance",
}

MODULE = "module spm_core_port ("
ENABLE = "        if (stage1_valid) begin\n"
BODY   = "            stage2_load  <= stage1_load;\n"

if len(sys.argv) != 4 or sys.argv[2] not in ENABLES:
    sys.exit(f"usage: mutate.py SOURCE {'|'.join(ENABLES)} TARGET")
source, kind, target = sys.argv[1:]

lines = open(source).read().splitlines(keepends=True)

# Stage 2 enable
places = [i for i, line in enumerate(lines[:-1]) if line == ENABLE and lines[i + 1] == BODY]
if len(places) != 1:
    sys.exit(f"{source}: expected one stage 2 enable, found {len(places)}")
place = places[0]
lines[place] = ENABLE.replace("stage1_valid", ENABLES[kind])

# Module name
heads = [i for i, line in enumerate(lines) if line.startswith(MODULE)]
if len(heads) != 1:
    sys.exit(f"{source}: expected one spm_core_port module, found {len(heads)}")
lines[heads[0]] = lines[heads[0]].replace("spm_core_port", "spm_core_port_mutant")

open(target, "w").write("".join(lines))
print(f"{target}: line {place + 1} enable {ENABLES[kind]}")
