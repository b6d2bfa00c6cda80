#!/usr/bin/env python3
# ============================================================================
# cell_flavours.py
# Wrappers that map other Vt flavours onto the RVT models
# ============================================================================

# The kit ships Verilog models for its RVT cells only. The netlist also uses
# the L flavour, whose logic is the same, so each such master gets a module
# of its own name that holds the RVT cell. Fill, decap and tap cells of the
# routed netlist have no signal pins and get empty modules.

import argparse
import re
import sys

MASTER = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_([A-Z]+))\s+\S+\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;")
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_[A-Z]+$")


def read_models(paths):
    models = {}
    current = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    current = match.group(1)
                    ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
                    models[current] = {"ports": ports, "direction": {}}
                    continue
                if line.strip().startswith("endmodule"):
                    current = None
                    continue
                match = DIRECTION.match(line)
                if match and current:
                    for port in match.group(2).split(","):
                        models[current]["direction"][port.strip()] = match.group(1)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    models = read_models(args.models)
    masters = set()
    with open(args.netlist) as handle:
        for line in handle:
            match = MASTER.match(line)
            if match and (match.group(2) != "R" or PHYSICAL.match(match.group(1))):
                masters.add(match.group(1))

    missing = []
    with open(args.out, "w") as handle:
        for master in sorted(masters):
            if PHYSICAL.match(master) and master not in models:
                handle.write(f"module {master} ();\nendmodule\n\n")
                continue
            base = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", master)
            model = models.get(base)
            if model is None:
                missing.append(master)
                continue
            ports = model["ports"]
            handle.write(f"module {master} ({', '.join(ports)});\n")
            for port in ports:
                handle.write(f"  {model['direction'][port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            handle.write(f"  {base} rvt ({connections});\n")
            handle.write("endmodule\n\n")

    if missing:
        sys.exit(f"cell_flavours: no RVT model for {', '.join(missing)}")
    print(f"cell_flavours: {len(masters)} wrappers written to {args.out}")


if __name__ == "__main__":
    main()
