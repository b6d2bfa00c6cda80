#!/usr/bin/env python3
# ============================================================================
# wrong_port_gate.py
# Copy of a netlist with one port buffer made an inverter
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The buffer that drives core0_rsp_rdata[0], of any drive and flavour, so
# that the fault shows at a port in the same cycle
pattern = re.compile(r"BUF(x\w+?)_ASAP7_75t_(R|L|SL)(\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\(core0_rsp_rdata\[0\]\)\);)")
match = pattern.search(text)
if not match:
    sys.exit("wrong_port_gate: no buffer drives core0_rsp_rdata[0] in " + source)
flavour = match.group(2)
text = text[: match.start()] + f"INVx2_ASAP7_75t_{flavour}" + match.group(3) + text[match.end():]
open(target, "w").write(text)
print(f"wrong_port_gate: the buffer on core0_rsp_rdata[0] is an inverter in {target}")
