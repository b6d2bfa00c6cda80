#!/usr/bin/env python3
# ============================================================================
# turned_macro.py
# Placed DEF copy with one SRAM turned away from its channel
# ============================================================================

import re
import sys

TURN = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}

source, target = sys.argv[1], sys.argv[2]
macro = sys.argv[3] if len(sys.argv) > 3 else "fakeram_256x64"
text = open(source).read()

pattern = re.compile(r"(- \S+ " + re.escape(macro) + r" \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)( ;)")
match = pattern.search(text)
if match is None:
    sys.exit(f"{source}: no placed {macro}")

turned = TURN[match.group(2)]
text = text[:match.start(2)] + turned + text[match.end(2):]
open(target, "w").write(text)
print(f"{target}: {match.group(1).split()[1]} turned from {match.group(2)} to {turned}")
