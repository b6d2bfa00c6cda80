#!/usr/bin/env python3
# ============================================================================
# scan_vectors.py
# Shift vectors and expected scan outputs per chain
# ============================================================================

import argparse
import random
import re
import sys

CHAIN_COUNT = 8

# Cycles a chain element adds and whether it inverts, by cell family
ELEMENT_KINDS = {
    "flop":   {"prefix": "SDFH", "cycles": 1, "inverts": 1},
    "lockup": {"prefix": "DLL",  "cycles": 0, "inverts": 0},
}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
OUTPUT_DRIVER = re.compile(r"\.Y\(scan_out\[(\d+)\]\)")


def fail(text):
    sys.exit(f"scan_vectors: {text}")


def read_netlist(path):
    masters = {}
    out_drivers = {}
    master = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                master = match.group(1)
                masters[match.group(2).lstrip("\\")] = master
            driver = OUTPUT_DRIVER.search(line)
            if driver and master:
                out_drivers[int(driver.group(1))] = master
    return masters, out_drivers


def read_chains(path, masters):
    chains = {index: [] for index in range(CHAIN_COUNT)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                fail(f"{path}:{number}: expected chain, position, kind, instance, clock")
            chain, position, kind, name, clock = int(words[0]), int(words[1]), words[2], words[3], words[4]
            if chain not in chains:
                fail(f"{path}:{number}: chain {chain} out of range")
            if position != len(chains[chain]):
                fail(f"{path}:{number}: chain {chain} position {position} out of order")
            if kind not in ELEMENT_KINDS:
                fail(f"{path}:{number}: unknown element kind {kind}")
            master = masters.get(name)
            if master is None:
                fail(f"{path}:{number}: {name} not in the netlist")
            if not master.startswith(ELEMENT_KINDS[kind]["prefix"]):
                fail(f"{path}:{number}: {name} is {master}, not a {kind} cell")
            chains[chain].append((kind, name, clock))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for chains.txt and vectors.hex")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    masters, out_drivers = read_netlist(args.netlist)
    chains = read_chains(args.chains, masters)

    # Per-chain delay and polarity
    summary = []
    for index in range(CHAIN_COUNT):
        elements = chains[index]
        if not elements:
            fail(f"chain {index} is empty")
        driver = out_drivers.get(index)
        if driver is None or not driver.startswith("BUF"):
            fail(f"scan_out[{index}] driven by {driver}, expected a buffer")
        delay = sum(ELEMENT_KINDS[kind]["cycles"] for kind, _, _ in elements)
        inversions = sum(ELEMENT_KINDS[kind]["inverts"] for kind, _, _ in elements)
        lockups = sum(1 for kind, _, _ in elements if kind == "lockup")
        summary.append((index, delay, lockups, inversions))

    # Zeros, then ones, then random bits, each chain on its own stream. Five
    # times the longest chain leaves at least twice its length of random bits
    # seen at scan_out.
    longest = max(delay for _, delay, _, _ in summary)
    cycles = 5 * longest
    generator = random.Random(args.seed)
    streams = []
    for index, delay, _, _ in summary:
        stream = [0] * delay + [1] * delay
        stream += [generator.getrandbits(1) for _ in range(cycles - len(stream))]
        streams.append(stream)

    # After rising edge c the last flop holds the bit driven before edge
    # c - delay + 1, inverted once per inverting element.
    with open(f"{args.out}/vectors.hex", "w") as handle:
        for cycle in range(cycles):
            scan_in = expect = care = 0
            for index, delay, _, inversions in summary:
                scan_in |= streams[index][cycle] << index
                source = cycle - delay + 1
                if source >= 0:
                    expect |= (streams[index][source] ^ (inversions & 1)) << index
                    care |= 1 << index
            handle.write(f"{scan_in:02x} {expect:02x} {care:02x}\n")

    with open(f"{args.out}/chains.txt", "w") as handle:
        handle.write("# chain flops lockups inversions\n")
        for index, delay, lockups, inversions in summary:
            handle.write(f"{index} {delay} {lockups} {inversions}\n")

    for index, delay, lockups, inversions in summary:
        print(f"scan_vectors: chain {index}: {delay} flops, lockup latches {lockups}, inversions {inversions}")
    print(f"scan_vectors: {cycles} shift cycles written to {args.out}/vectors.hex")


if __name__ == "__main__":
    main()
