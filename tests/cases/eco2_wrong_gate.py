#!/usr/bin/env python3
# ============================================================================
# eco2_wrong_gate.py
# Copy of a netlist with one output port buffer made an inverter
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The first BUFx2 that drives core0_rsp_rdata[0], so that the fault shows at
# a port in the same cycle
pattern = re.compile(r"BUFx2_ASAP7_75t_R(\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\(core0_rsp_rdata\[0\]\)\);)")
match = pattern.search(text)
if not match:
    sys.exit("eco2_wrong_gate: no BUFx2 drives core0_rsp_rdata[0] in " + source)
text = text[: match.start()] + "INVx2_ASAP7_75t_R" + match.group(1) + text[match.end():]
open(target, "w").write(text)
print(f"eco2_wrong_gate: the buffer on core0_rsp_rdata[0] is an inverter in {target}")
