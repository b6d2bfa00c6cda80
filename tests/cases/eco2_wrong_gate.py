#!/usr/bin/env python3
# ============================================================================
# eco2_wrong_gate.py
# Copy of a netlist with one AND gate turned into an OR gate
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"\bAND2x2_ASAP7_75t_(R|L)\b")
match = pattern.search(text)
if not match:
    sys.exit("eco2_wrong_gate: no AND2x2 instance in " + source)
text = text[: match.start()] + f"OR2x2_ASAP7_75t_{match.group(1)}" + text[match.end():]
open(target, "w").write(text)
print(f"eco2_wrong_gate: the first AND2x2 of {source} is an OR2x2 in {target}")
