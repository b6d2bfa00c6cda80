#!/usr/bin/env python3
# ============================================================================
# clocked.py
# Miter wrapper with a clock that toggles every step
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: clocked.py MITER MODULE TARGET")
source, module, target = sys.argv[1:]

text = open(source).read()
head = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);", text, re.S)
if not head:
    sys.exit(f"{source}: no module {module}")
ports = re.findall(r"^\s*input\s+(\[[^\]]+\]\s+)?(\w+)\s*,?\s*$", head[1], re.M)
names = [name for _, name in ports]
if "clk" not in names or len(ports) != head[1].count("input"):
    sys.exit(f"{source}: {module} must have clk and plain inputs only")

free = [(width.strip(), name) for width, name in ports if name != "clk"]
lines = [f"module {module}_clocked ("]
lines += [f"    input {width + ' ' if width else ''}{name}{',' if at < len(free) - 1 else ''}"
          for at, (width, name) in enumerate(free)]
lines += [");", "", "    reg clk = 1'b0;", "", "    always @($global_clock) clk <= !clk;", ""]
lines += [f"    {module} u_miter ("]
lines += [f"        .{name} ({name}){',' if at < len(names) - 1 else ''}" for at, name in enumerate(names)]
lines += ["    );", "", "endmodule", ""]
open(target, "w").write("\n".join(lines))
