#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py
# Per-layer wire R and C fitted to extracted parasitics
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy

ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
LAYER_RC = re.compile(
    r"^set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?\s*$")


class FitError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lengths(path):
    """Net to length per layer (um) and vias per cut layer, from the routed
    wires (wire_lengths.tcl) or from the global router's report, whose vias
    come as one count under V."""
    lines = path.read_text().splitlines()
    if lines and lines[0].startswith("tool net total_wl"):
        return read_route_report(path, lines)
    header = lines[0].split("\t")
    if header[0] != "net":
        raise FitError(f"{path}: no header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise FitError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        table[fields[0]] = dict(zip(header[1:], (float(value) for value in fields[1:])))
    return table


def read_route_report(path, lines):
    header = lines[0].split()
    layer_columns = [(index, name[:-3]) for index, name in enumerate(header)
                     if name.endswith("_wl") and name != "total_wl"]
    via_column = header.index("#vias")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(header):
            raise FitError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        row = {layer: float(fields[index]) for index, layer in layer_columns}
        row["V"] = float(fields[via_column])
        table[fields[1]] = row
    return table


def read_spef(path):
    """Net to (total capacitance in fF, sum of resistances in ohm)."""
    names = {}
    nets = {}
    section = None
    current = None
    cap_scale = None
    res_scale = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                current = names.get(key, key).replace("\\", "")
                nets[current] = [float(total) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "names" and re.match(r"^\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif section == "names" and re.match(r"^\*[A-Z]", line):
                section = None
            elif section == "res" and current is not None and line.strip():
                nets[current][1] += float(line.split()[3]) * res_scale
    if cap_scale is None or res_scale is None or not nets:
        raise FitError(f"{path}: no units or no nets")
    return nets


def read_layer_rc(path):
    values = {}
    for line in path.read_text().splitlines():
        match = LAYER_RC.match(line)
        if match:
            values[match.group(2)] = (float(match.group(3)),
                                      float(match.group(4)) if match.group(4) else None)
    return values


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

# Weight of each net's error. 'relative' divides it by the net's extracted
# value, since a gate's delay follows the ratio of its load rather than the
# load's absolute error; short nets then set the fit, and the total comes out
# low. 'sqrt' divides it by the square root, between that and a plain least
# squares that long nets would set.
WEIGHTS = {
    "relative": lambda vector: 1.0 / numpy.maximum(vector, 1e-3 * vector.mean()),
    "sqrt": lambda vector: 1.0 / numpy.sqrt(numpy.maximum(vector, 1e-3 * vector.mean())),
}


def fit(rows, targets, weight="relative"):
    """Weighted least squares of each net's value over its lengths."""
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    weights = WEIGHTS[weight](vector)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix * weights[:, None], vector * weights,
                                              rcond=None)
    if rank < matrix.shape[1]:
        raise FitError(f"rank {rank} of {matrix.shape[1]}: some layer carries no wire")
    predicted = matrix @ solution
    return solution, predicted


def error_summary(predicted, actual):
    relative = numpy.abs(predicted - actual) / numpy.maximum(actual, 1e-9)
    total = abs(predicted.sum() - actual.sum()) / actual.sum()
    return (f"total {100 * total:.1f}%, median net {100 * numpy.median(relative):.1f}%, "
            f"90th percentile {100 * numpy.percentile(relative, 90):.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer R and C to a SPEF")
    parser.add_argument("--lengths", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--layer-rc", type=Path, required=True)
    parser.add_argument("--min-length", type=float, default=10.0,
                        help="nets shorter than this (um) are left out, since the global "
                             "router's length of a short net is counted in whole routing cells")
    parser.add_argument("--weight", choices=sorted(WEIGHTS), default="relative",
                        help="weight of each net's error in the least squares")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        lengths = read_lengths(args.lengths)
        spef = read_spef(args.spef)
        current = read_layer_rc(args.layer_rc)
    except (FitError, OSError, ValueError, KeyError) as error:
        print(f"fit_layer_rc: FAIL: {error}")
        return 1

    single_via = any("V" in layers for layers in lengths.values())
    cuts = ["V"] if single_via else CUTS
    cap_rows, cap_targets, res_rows, res_targets = [], [], [], []
    for name, layers in lengths.items():
        if name not in spef:
            continue
        routed = sum(layers.get(layer, 0.0) for layer in ROUTING)
        if routed < args.min_length:
            continue
        capacitance, resistance = spef[name]
        cap_rows.append([layers.get(layer, 0.0) for layer in ROUTING])
        cap_targets.append(capacitance)
        res_rows.append([layers.get(layer, 0.0) for layer in ROUTING]
                        + [layers.get(cut, 0.0) for cut in cuts])
        res_targets.append(resistance)
    if len(cap_rows) < 1000:
        print(f"fit_layer_rc: FAIL: only {len(cap_rows)} nets matched")
        return 1

    try:
        cap_fit, cap_predicted = fit(cap_rows, cap_targets, args.weight)
        res_fit, res_predicted = fit(res_rows, res_targets, args.weight)
    except FitError as error:
        print(f"fit_layer_rc: FAIL: {error}")
        return 1

    cap_matrix = numpy.array(cap_rows)
    res_matrix = numpy.array(res_rows)
    old_cap = numpy.array([current.get(layer, (0, 0))[1] or 0.0 for layer in ROUTING])
    old_res = numpy.array([current.get(layer, (0, 0))[0] * 1e3 for layer in ROUTING]
                          + [current.get(cut, (0, 0))[0] * 1e3 for cut in cuts])
    if single_via:
        old_res[-1] = numpy.mean([current.get(cut, (0, 0))[0] * 1e3 for cut in CUTS])
    totals = cap_matrix.sum(axis=0)

    lines = [f"Fit of {len(cap_rows)} nets of at least {args.min_length:.0f} um, "
             f"{args.weight} weights",
             f"{'layer':<6} {'length um':>11} {'R now':>11} {'R fit':>11} "
             f"{'C now':>11} {'C fit':>11}"]
    for index, layer in enumerate(ROUTING):
        lines.append(f"{layer:<6} {totals[index]:11.0f} {old_res[index] / 1e3:11.4e} "
                     f"{res_fit[index] / 1e3:11.4e} {old_cap[index]:11.4e} "
                     f"{cap_fit[index]:11.4e}")
    for index, cut in enumerate(cuts):
        offset = len(ROUTING) + index
        lines.append(f"{cut:<6} {res_matrix[:, offset].sum():11.0f} "
                     f"{old_res[offset] / 1e3:11.4e} {res_fit[offset] / 1e3:11.4e}")
    lines.append("Units: kohm and fF per um; for vias kohm per cut, count in place of length")
    lines.append("Net capacitance, table now: "
                 + error_summary(cap_matrix @ old_cap, numpy.array(cap_targets)))
    lines.append("Net capacitance, fitted:    "
                 + error_summary(cap_predicted, numpy.array(cap_targets)))
    lines.append("Net resistance, table now:  "
                 + error_summary(res_matrix @ old_res, numpy.array(res_targets)))
    lines.append("Net resistance, fitted:     "
                 + error_summary(res_predicted, numpy.array(res_targets)))
    mean_cap = (cap_matrix @ cap_fit).sum() / totals.sum()
    mean_res = (res_matrix[:, :len(ROUTING)] @ res_fit[:len(ROUTING)]).sum() / totals.sum()
    lines.append(f"Length-weighted mean: R {mean_res / 1e3:.4e}, C {mean_cap:.4e}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
