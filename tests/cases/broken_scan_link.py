#!/usr/bin/env python3
# ============================================================================
# broken_scan_link.py
# Netlist copy with one scan flop bypassed
# ============================================================================

# The scan input of the element at POSITION + 1 is moved from the output of
# the element at POSITION to the output of the one before it, so the chain
# loses one flop and one inversion.

import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: broken_scan_link.py NETLIST CHAINS OUTPUT CHAIN POSITION")
source, chain_file, target = sys.argv[1:4]
chain, position = int(sys.argv[4]), int(sys.argv[5])

names = {}
with open(chain_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 5 and not words[0].startswith("#") and int(words[0]) == chain:
            names[int(words[1])] = (words[2], words[3])
for offset in (-1, 0, 1):
    kind = names.get(position + offset, ("missing",))[0]
    if kind != "flop":
        sys.exit(f"{chain_file}: chain {chain} position {position + offset} is {kind}, not a flop")

lines = open(source).read().split("\n")


def instance_block(name):
    opening = re.compile(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s+\(")
    for start, line in enumerate(lines):
        if opening.match(line):
            end = start
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return start, end
    sys.exit(f"{source}: no instance {name}")


def pin_net(name, pin):
    start, end = instance_block(name)
    for line in lines[start:end + 1]:
        match = re.search(r"\." + pin + r"\(([^()]*)\)", line)
        if match:
            return match.group(1)
    sys.exit(f"{source}: {name} has no {pin} connection")


earlier = names[position - 1][1]
bypassed = names[position][1]
receiver = names[position + 1][1]
new_net = pin_net(earlier, "QN")
old_net = pin_net(receiver, "SI")

start, end = instance_block(receiver)
for index in range(start, end + 1):
    lines[index] = lines[index].replace(f".SI({old_net})", f".SI({new_net})")
open(target, "w").write("\n".join(lines))
print(f"{target}: chain {chain} {receiver}/SI moved from {old_net} to {new_net}, bypassing {bypassed}")
