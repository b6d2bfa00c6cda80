#!/usr/bin/env python3
# ============================================================================
# buffer_census.py
# Tables of the hold and clock-tree buffer census
# ============================================================================

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

INPUTS = ["cells.tsv", "clock_cells.tsv", "clock_sinks.tsv", "clock_arrivals.tsv",
          "hold_cells.tsv", "hold_paths.tsv", "scan_hops.tsv", "settings.tsv",
          "sram_input_holds.tsv"]

CLASS_NAMES = {
    "a": "(a) scan hop",
    "b": "(b) port input",
    "c": "(c) clk/hclk, shift only",
    "d_clk": "(d) clk->clk",
    "d_hclk": "(d) hclk->hclk",
    "d_sram": "(d) SRAM",
    "unclassified": "unclassified",
}
NEEDS = ["both modes", "func only", "shift only", "margin only", "none"]
SRAM_GROUPS = ["addr_in", "ce_in", "we_in", "wd_in"]
SHARED_GROUPS = ["addr_in", "ce_in", "we_in"]
POSITIONS = ["at the pin", "before the select"]
BRANCHES = [("u_arbiter.buffer_row", "write-buffer row"), ("u_arbiter.buffer_data", "write-buffer data"),
            ("u_fill_tracker", "fill"), ("u_region_engine", "flush"), ("u_port", "core request")]


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return None if text in ("", "-", None) else float(text)


def mean(values):
    values = [value for value in values if value is not None]
    return statistics.fmean(values) if values else float("nan")


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{min(values):.1f} / {statistics.fmean(values):.1f} / {max(values):.1f}"


def table(lines, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")


def section(lines, title):
    lines.append("=" * 78)
    lines.append(title)
    lines.append("=" * 78)
    lines.append("")


def base_kind(kind):
    # SRAM bus bits fold into their bus
    words = kind.split()
    if words and words[0] == "sram":
        return "sram " + words[1].split("[")[0]
    if words and words[0] == "port":
        name = words[1].split("[")[0]
        return "port " + name
    return kind


def sram_group(pin):
    match = re.search(r"/(addr_in|ce_in|we_in|wd_in)(\[\d+\])?$", pin)
    if not match:
        raise ValueError(f"not an SRAM input pin: {pin}")
    return match.group(1)


def branch_of(source_kind, source):
    # Register paths fold their bank, bit and flop suffix away
    if source_kind.startswith("port"):
        return "port", base_kind(source_kind)
    instance = source.rsplit("/", 1)[0].split("$")[0]
    path = re.sub(r"\[\d+\]", "", instance)
    for key, label in BRANCHES:
        if f".{key}" in f".{path}":
            return label, key
    if ".u_arbiter." in f".{path}":
        return "other", "u_arbiter." + path.split("u_arbiter.", 1)[1]
    if not source_kind.startswith(("flop", "latch")):
        return "other", f"{source_kind.split()[0]} {path}"
    return "other", path


def classify(row):
    start = row["start_kind"]
    end = row["endpoint_kind"]
    if row["launch_clock"] == "-" or row["capture_clock"] == "-":
        return "unclassified"
    if (start.startswith("port scan_in") or end == "flop SI"
            or end.startswith("port scan_out") or end == "latch D"):
        return "a"
    if start.startswith("port"):
        return "b"
    if row["launch_clock"] != row["capture_clock"]:
        return "c"
    if start.startswith("sram") or end.startswith("sram"):
        return "d_sram"
    return "d_" + row["capture_clock"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", required=True, type=Path)
    parser.add_argument("--cts-def", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    missing = [name for name in INPUTS if not (args.census / name).is_file()]
    if not args.cts_def.is_file():
        missing.append(str(args.cts_def))
    if missing:
        print(f"buffer_census: missing inputs {', '.join(missing)}", file=sys.stderr)
        return 2

    cells = read_table(args.census / "cells.tsv")
    clock_cells = read_table(args.census / "clock_cells.tsv")
    clock_sinks = read_table(args.census / "clock_sinks.tsv")
    arrivals = {(row["clock"], row["pin"].replace("\\", "")): row for row in read_table(args.census / "clock_arrivals.tsv")}
    hold_cells = read_table(args.census / "hold_cells.tsv")
    hold_paths = read_table(args.census / "hold_paths.tsv")
    hops = read_table(args.census / "scan_hops.tsv")
    sram_holds = read_table(args.census / "sram_input_holds.tsv")
    settings = dict(line.rstrip("\n").split("\t", 1) for line in open(args.census / "settings.tsv"))
    margin = float(settings["hold_margin_route"])
    if settings.get("sram_hold_on_branches") not in ("0", "1"):
        print("buffer_census: settings.tsv gives no sram_hold_on_branches (0 or 1)", file=sys.stderr)
        return 2
    on_branches = settings["sram_hold_on_branches"] == "1"

    area = {row["name"]: float(row["area_um2"]) for row in cells}
    origin = {row["name"]: row["origin"] for row in cells}
    unclassified = []

    # ------------------------------------------------------------------------
    # Cell inventory
    # ------------------------------------------------------------------------

    in_tree = {row["name"] for row in clock_cells if row["role"] != "gate"}
    for name in sorted(in_tree):
        if origin.get(name) != "clock_tree":
            unclassified.append((name, "buffer on a clock net, not named by the tree builder"))
    for row in cells:
        if row["origin"] == "clock_tree" and row["name"] not in in_tree:
            unclassified.append((row["name"], "tree builder's name, not on a clock net"))

    by_origin = defaultdict(list)
    for row in cells:
        by_origin[row["origin"]].append(row)

    lines = []
    section(lines, "1  Buffer, inverter, tie, latch and gate cells by origin")
    lines.append("Cells are told apart by the names that each step gives them. Clock-tree")
    lines.append("membership is checked by walking the clock nets.")
    lines.append("")
    rows = []
    for name in sorted(by_origin):
        group = by_origin[name]
        masters = Counter(row["master"] for row in group)
        top = ", ".join(f"{master} {count}" for master, count in masters.most_common(4))
        rows.append([name, len(group), f"{sum(float(row['area_um2']) for row in group):.2f}", top])
    table(lines, ["origin", "cells", "area_um2", "masters (most used)"], rows)

    resized = Counter(row["master"] for row in by_origin["port_buffer"] if row["master"].startswith("HB"))
    lines.append(f"Port buffers resized to hold cells by the repair: {sum(resized.values())} "
                 f"({', '.join(f'{m} {c}' for m, c in resized.most_common())}).")
    lines.append("")

    # ------------------------------------------------------------------------
    # Hold buffers by class and need
    # ------------------------------------------------------------------------

    paths_of = defaultdict(list)
    for row in hold_paths:
        if row["endpoint"] != "-":
            for key in ("slack", "chain_delay", "own_delay", "launch", "capture", "crpr",
                        "library_hold", "uncertainty"):
                row[key] = number(row[key])
            row["value"] = row["slack"] - row["chain_delay"]
        paths_of[row["name"]].append(row)

    info = {}
    for cell in hold_cells:
        name = cell["name"]
        rows = [row for row in paths_of[name] if row["endpoint"] != "-"]
        fast = [row for row in rows if row["scene"].endswith("_fast")]
        value = {}
        for scene in ("func_fast", "func_slow", "shift_fast", "shift_slow"):
            scene_rows = [row["value"] for row in rows if row["scene"] == scene]
            value[scene] = min(scene_rows) if scene_rows else None
        if not fast:
            info[name] = {"class": "unclassified", "value": value, "binding": None}
            unclassified.append((name, "no hold path through the cell at FF"))
            continue
        binding = min(fast, key=lambda row: (row["value"], row["scene"] != "func_fast"))
        kind = classify(binding)
        if kind == "unclassified":
            unclassified.append((name, "binding path has no clock"))
        info[name] = {"class": kind, "value": value, "binding": binding,
                      "source": cell["source"], "source_kind": cell["source_kind"],
                      "depth": int(cell["depth"]), "master": cell["master"]}

    def need_of(value):
        func = [value[s] for s in ("func_fast", "func_slow") if value[s] is not None]
        shift = [value[s] for s in ("shift_fast", "shift_slow") if value[s] is not None]
        func_misses = bool(func) and min(func) < 0
        shift_misses = bool(shift) and min(shift) < 0
        if func_misses and shift_misses:
            return "both modes"
        if func_misses:
            return "func only"
        if shift_misses:
            return "shift only"
        if min(func + shift) < margin:
            return "margin only"
        return "none"

    chains = defaultdict(list)
    for name, record in info.items():
        if record["binding"] is None:
            continue
        chains[(record["source"], record["class"])].append(name)

    chain_need = {}
    chain_value = {}
    for key, names in chains.items():
        merged = {}
        for scene in ("func_fast", "func_slow", "shift_fast", "shift_slow"):
            values = [info[name]["value"][scene] for name in names if info[name]["value"][scene] is not None]
            merged[scene] = min(values) if values else None
        chain_value[key] = merged
        chain_need[key] = need_of(merged)

    section(lines, "2  Hold buffers by path class and the mode that calls for them")
    lines.append("A chain is the set of hold buffers below one source pin (through port and")
    lines.append("repair buffers) that serve one path class. Its value is the worst hold")
    lines.append("slack through it less its own delay on that path, over both corners of a")
    lines.append("mode. 'both modes', 'func only' and 'shift only' chains miss hold without")
    lines.append("their delay in the modes named, 'margin only' chains meet hold")
    lines.append(f"without it but not the flow's {margin:.0f} ps margin, and 'none' chains meet both.")
    lines.append("")
    rows = []
    totals = Counter()
    for kind in CLASS_NAMES:
        keys = [key for key in chains if key[1] == kind]
        names = [name for key in keys for name in chains[key]]
        if not names:
            continue
        need_buffers = Counter()
        for key in keys:
            need_buffers[chain_need[key]] += len(chains[key])
        cell_area = sum(area[name] for name in names)
        rows.append([CLASS_NAMES[kind], len(keys), len(names), f"{cell_area:.2f}"]
                    + [need_buffers[need] for need in NEEDS])
        totals.update({"chains": len(keys), "buffers": len(names), "area": cell_area})
        totals.update({need: need_buffers[need] for need in NEEDS})
    rows.append(["total", totals["chains"], totals["buffers"], f"{totals['area']:.2f}"]
                + [totals[need] for need in NEEDS])
    table(lines, ["class", "chains", "buffers", "area_um2"] + [f"need {need}" for need in NEEDS], rows)

    slow_binds = sum(1 for record in info.values()
                     if record["binding"] is not None and any(
                         record["value"][slow] is not None and record["value"][fast] is not None
                         and record["value"][slow] < min(0.0, record["value"][fast])
                         for slow, fast in (("func_slow", "func_fast"), ("shift_slow", "shift_fast"))))
    lines.append(f"Buffers whose chain misses hold at SS but not at FF: {slow_binds}.")
    lines.append("")

    # Hold buffers already in the tree stage's layout came from its repair
    cts_names = set(re.findall(r"^\s*-\s+(hold\d+|hold_branch_\d+)\s", args.cts_def.read_text(), re.M))
    lines.append("Hold buffers by the stage whose repair inserted them:")
    lines.append("")
    rows = []
    for stage in ("cts", "groute"):
        need_buffers = Counter()
        for key, names in chains.items():
            for name in names:
                if (name in cts_names) == (stage == "cts"):
                    need_buffers[chain_need[key]] += 1
        rows.append([stage, sum(need_buffers.values())] + [need_buffers[need] for need in NEEDS])
    table(lines, ["stage", "buffers"] + [f"need {need}" for need in NEEDS], rows)

    lines.append("Chains by class, source and sink kind (binding path at FF):")
    lines.append("")
    rows = []
    grouped = defaultdict(lambda: [0, 0])
    for key, names in chains.items():
        binding = min((info[name]["binding"] for name in names), key=lambda row: row["value"])
        label = (CLASS_NAMES[key[1]], base_kind(info[names[0]]["source_kind"]),
                 base_kind(binding["endpoint_kind"]), f"{binding['launch_clock']}->{binding['capture_clock']}")
        grouped[label][0] += 1
        grouped[label][1] += len(names)
    for label, (count, buffers) in sorted(grouped.items(), key=lambda item: (item[0][0], -item[1][1])):
        rows.append(list(label) + [count, buffers])
    table(lines, ["class", "source", "sink", "clocks", "chains", "buffers"], rows)

    # ------------------------------------------------------------------------
    # Hold cells at SRAM inputs by branch
    # ------------------------------------------------------------------------

    # One place per cell: the pin before a branch, and the shared pins first
    place = {}
    for row in sram_holds:
        row["pin"] = row["pin"].replace("\\", "")
        group = sram_group(row["pin"])
        if row["position"] not in POSITIONS:
            raise ValueError(f"sram_input_holds.tsv: {row['name']} has position {row['position']!r}")
        rank = (POSITIONS.index(row["position"]), SRAM_GROUPS.index(group))
        if row["name"] not in place or rank < place[row["name"]]["rank"]:
            place[row["name"]] = dict(row, group=group, rank=rank)

    # Cells further up a branch, past other logic, are known by their paths
    hold_names = {cell["name"] for cell in hold_cells}
    for name in sorted(hold_names - place.keys()):
        ends = [row for row in paths_of[name] if row["endpoint"] != "-" and row["scene"].endswith("_fast")
                and re.match(r"sram (addr_in|ce_in|we_in|wd_in)\b", row["endpoint_kind"])]
        if ends:
            worst = min(ends, key=lambda row: row["slack"])
            group = sram_group(worst["endpoint"])
            place[name] = {"name": name, "origin": origin[name], "pin": worst["endpoint"], "select_input": "-",
                           "position": "before the select", "source_kind": worst["start_kind"],
                           "source": worst["startpoint"], "group": group}

    grouped = defaultdict(lambda: [set(), set()])
    for name, row in place.items():
        if row["position"] == "at the pin":
            branch, source = "all branches", "-"
        else:
            branch, source = branch_of(row["source_kind"], row["source"])
        record = info.get(name, {})
        chain = (record["source"], record["class"]) if record.get("binding") else (name,)
        label = (row["group"], row["position"], branch, source)
        grouped[label][0].add(name)
        grouped[label][1].add(chain)
    order = [label for _, label in BRANCHES] + ["other", "port", "all branches"]
    rows = []
    for label, (names, chain_keys) in sorted(grouped.items(), key=lambda item: (
            SRAM_GROUPS.index(item[0][0]), POSITIONS.index(item[0][1]), order.index(item[0][2]), item[0][3])):
        origins = Counter(origin[name] for name in names)
        rows.append(list(label) + [len(names), len(chain_keys), origins["hold_repair"], origins["hold_branch"]])

    lines.append("Hold cells at SRAM inputs by branch:")
    lines.append("")
    lines.append("A hold cell whose path ends at an SRAM input sits either at the pin, after its")
    lines.append("select and so on every branch, or before the select on the branch named by")
    lines.append("the register or port where its path starts.")
    lines.append("")
    if rows:
        table(lines, ["pin", "position", "branch", "source", "cells", "chains", "hold_repair", "hold_branch"], rows)
    else:
        lines.append("None.")
        lines.append("")

    at_pin = sorted((row["pin"], name) for name, row in place.items() if row["position"] == "at the pin")
    shared = [(pin, name) for pin, name in at_pin if sram_group(pin) in SHARED_GROUPS]
    if on_branches:
        lines.append("The grade puts SRAM hold on the select's branches (sram_hold_on_branches 1), so")
        lines.append(f"a hold cell at an addr_in, ce_in or we_in pin fails the census. Found: {len(shared)}.")
        lines.append("")
        lines.append("Hold cells at SRAM pins:")
        lines.append("")
        table(lines, ["pin", "cell", "check"],
              [[pin, name, "FAIL" if sram_group(pin) in SHARED_GROUPS else "listed"] for pin, name in at_pin])
    else:
        lines.append("The grade leaves SRAM hold at the pins (sram_hold_on_branches 0), so their")
        lines.append("positions are not checked.")
        lines.append("")

    # ------------------------------------------------------------------------
    # What calls for the delay
    # ------------------------------------------------------------------------

    section(lines, "3  Skew, hold time, uncertainty and margin per class at FF")
    lines.append("Figures in ps on each chain's binding path, as min / mean / max. Skew is")
    lines.append("the capture clock arrival less the launch arrival, CRPR credit included.")
    lines.append("The data delay excludes the chain. Needed delay is skew + hold +")
    lines.append(f"uncertainty + margin ({margin:.0f} ps) less the data delay.")
    lines.append("")
    rows = []
    for kind in CLASS_NAMES:
        bindings = [min((info[name]["binding"] for name in names), key=lambda row: row["value"])
                    for key, names in chains.items() if key[1] == kind]
        if not bindings:
            continue
        skew, data, needed = [], [], []
        for row in bindings:
            if row["launch"] is None:
                continue
            net_skew = row["capture"] + row["crpr"] - row["launch"]
            arrival = row["slack"] + row["capture"] + row["crpr"] + row["uncertainty"] + row["library_hold"]
            delay = arrival - row["launch"] - row["chain_delay"]
            skew.append(net_skew)
            data.append(delay)
            needed.append(net_skew + row["library_hold"] + row["uncertainty"] + margin - delay)
        rows.append([CLASS_NAMES[kind], len(bindings), spread(skew),
                     spread([row["library_hold"] for row in bindings]),
                     spread([row["uncertainty"] for row in bindings]), f"{margin:.0f}",
                     spread(data), spread([row["chain_delay"] for row in bindings]),
                     spread(needed), spread([row["slack"] for row in bindings])])
    table(lines, ["class", "chains", "skew", "library hold", "uncertainty", "margin",
                  "data delay", "chain delay", "needed delay", "slack"], rows)

    # ------------------------------------------------------------------------
    # Scan hops and leaf clusters
    # ------------------------------------------------------------------------

    section(lines, "4  Scan hops by leaf clock net")
    lines.append("A hop is one link of a chain. Both ends under the same leaf net share")
    lines.append("the last clock buffer (or gate) and see almost no skew.")
    lines.append("")
    rows = []
    hop_groups = defaultdict(list)
    for hop in hops:
        if hop["same_leaf"] == "port":
            label = "port (scan_in or scan_out)"
        elif hop["from_clock"] != hop["to_clock"]:
            label = f"{hop['from_clock']} -> {hop['to_clock']}"
        else:
            label = "same leaf net" if hop["same_leaf"] == "yes" else "different leaf nets"
        hop_groups[label].append(int(hop["hold_cells"]))
    for label, counts in sorted(hop_groups.items()):
        rows.append([label, len(counts), sum(1 for count in counts if count), sum(counts),
                     f"{sum(counts) / len(counts):.2f}"])
    rows.append(["total", sum(len(c) for c in hop_groups.values()),
                 sum(1 for c in hop_groups.values() for n in c if n),
                 sum(sum(c) for c in hop_groups.values()), ""])
    table(lines, ["hop", "hops", "hops with hold cells", "hold cells", "per hop"], rows)

    # ------------------------------------------------------------------------
    # Clock trees
    # ------------------------------------------------------------------------

    def arrival_of(clock, pin, column):
        row = arrivals.get((clock, pin.replace("\\", "")))
        return number(row[column]) if row else None

    section(lines, "5  Clock trees by level")
    lines.append("Levels count buffers from the clock port. A clock gate takes the level")
    lines.append("of the buffer that drives it. Arrivals are the mean at the cell outputs")
    lines.append("in ps (late at SS, early at FF); the step is the level's own share.")
    lines.append("")
    output_pin = {}
    for row in clock_cells:
        master = row["master"]
        output_pin[row["name"]] = f"{row['name']}/{'GCLK' if master.startswith('ICG') else 'Y'}"
    for clock in ("clk", "hclk"):
        rows = []
        tree = [row for row in clock_cells if row["clock"] == clock]
        levels = sorted({int(row["level"]) for row in tree if row["role"] != "gate"})
        previous_ss = previous_ff = 0.0
        for level in levels:
            members = [row for row in tree if int(row["level"]) == level and row["role"] != "gate"]
            gates = [row for row in tree if int(row["level"]) == level and row["role"] == "gate"]
            masters = Counter(row["master"].split("_")[0] for row in members)
            ss = mean([arrival_of(clock, output_pin[row["name"]], "ss_late") for row in members])
            ff = mean([arrival_of(clock, output_pin[row["name"]], "ff_early") for row in members])
            leaves = sum(1 for row in members if int(row["sink_loads"]) > 0)
            rows.append([level, len(members), leaves,
                         ", ".join(f"{m} {c}" for m, c in masters.most_common()),
                         f"{mean([int(r['fanout']) for r in members]):.1f}",
                         max(int(r["fanout"]) for r in members),
                         sum(int(r["gate_loads"]) for r in members),
                         sum(int(r["sink_loads"]) for r in members),
                         len(gates), f"{ss:.1f}", f"{ss - previous_ss:+.1f}",
                         f"{ff:.1f}", f"{ff - previous_ff:+.1f}"])
            previous_ss, previous_ff = ss, ff
        lines.append(f"Clock {clock}:")
        lines.append("")
        table(lines, ["level", "buffers", "leaf", "masters", "fanout", "max", "gate loads",
                      "sink loads", "gates here", "SS late", "step", "FF early", "step"], rows)

    lines.append("Clock gates by driver level and depth of gating:")
    lines.append("")
    rows = []
    gate_groups = Counter((row["clock"], row["level"], row["gate_depth"])
                          for row in clock_cells if row["role"] == "gate")
    for (clock, level, depth), count in sorted(gate_groups.items()):
        below = [row for row in clock_cells if row["clock"] == clock and row["role"] == "gate"
                 and row["level"] == level and row["gate_depth"] == depth]
        rows.append([clock, level, depth, count,
                     sum(int(row["buffer_loads"]) for row in below),
                     sum(int(row["sink_loads"]) for row in below)])
    table(lines, ["clock", "driver level", "gate depth", "gates", "buffers below", "sinks direct"], rows)

    lines.append("Sinks and latency in ps (min / mean / max):")
    lines.append("")
    rows = []
    for clock in ("clk", "hclk"):
        kinds = Counter(row["kind"] for row in clock_sinks if row["clock"] == clock)
        for kind, count in sorted(kinds.items()):
            pins = [row["pin"] for row in clock_sinks if row["clock"] == clock and row["kind"] == kind]
            columns = [spread([arrival_of(clock, pin, column) for pin in pins])
                       for column in ("ss_early", "ss_late", "ff_early", "ff_late")]
            levels = Counter(row["level"] for row in clock_sinks if row["clock"] == clock and row["kind"] == kind)
            rows.append([clock, kind, count, ",".join(f"{l}:{c}" for l, c in sorted(levels.items()))] + columns)
    table(lines, ["clock", "sink", "pins", "level:count", "SS early", "SS late", "FF early", "FF late"], rows)

    # ------------------------------------------------------------------------
    # Unclassified
    # ------------------------------------------------------------------------

    section(lines, "6  Unclassified cells")
    if unclassified:
        for name, reason in unclassified:
            lines.append(f"{name}  {reason}")
    else:
        lines.append("None.")
    lines.append("")

    args.out.write_text("\n".join(lines))
    print(f"buffer_census: {totals['buffers']} hold buffers in {totals['chains']} chains, "
          f"{len(in_tree)} clock-tree cells, {len(unclassified)} unclassified; report {args.out}")
    if on_branches and shared:
        print(f"buffer_census: {len(shared)} hold cells at addr_in, ce_in or we_in pins, where they delay "
              f"the arbitration path too (the grade sets sram_hold_on_branches), first {shared[0][1]} "
              f"at {shared[0][0]}", file=sys.stderr)
        return 1
    return 1 if unclassified else 0


if __name__ == "__main__":
    sys.exit(main())
