#!/usr/bin/env python3
# ============================================================================
# hold_at_sram_pin.py
# Census copy with one branch hold cell at addr_in
# ============================================================================

# One hold cell recorded before a select is moved to the addr_in[0] pin of
# the same SRAM. The census of a grade that puts SRAM hold on the branches
# must then fail with its own message.

import argparse
import csv
import shutil
import subprocess
import sys
from pathlib import Path

MESSAGE = "hold cells at addr_in, ce_in or we_in pins"

parser = argparse.ArgumentParser()
parser.add_argument("--census", required=True, type=Path)
parser.add_argument("--cts-def", required=True, type=Path)
parser.add_argument("--work", required=True, type=Path)
args = parser.parse_args()

copy = args.work / "buffer_census"
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree(args.census, copy)

settings = dict(line.rstrip("\n").split("\t", 1) for line in open(copy / "settings.tsv"))
if settings.get("sram_hold_on_branches") != "1":
    sys.exit(f"hold_at_sram_pin: {args.census} is not from a grade with sram_hold_on_branches 1")

# Move
table = copy / "sram_input_holds.tsv"
with open(table, newline="") as handle:
    reader = csv.DictReader(handle, delimiter="\t")
    fields = reader.fieldnames
    rows = list(reader)
branch_rows = [row for row in rows if row["position"] == "before the select"]
if not branch_rows:
    sys.exit(f"hold_at_sram_pin: {table} has no hold cell before a select")
moved = min(branch_rows, key=lambda row: row["origin"] != "hold_branch")
moved["pin"] = moved["pin"].rsplit("/", 1)[0] + "/addr_in[0]"
moved["select_input"] = "-"
moved["position"] = "at the pin"
with open(table, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"hold_at_sram_pin: {moved['name']} moved to {moved['pin']}")

# Census of the copy
report = args.work / "buffer_census.txt"
census = Path(__file__).resolve().parents[2] / "flow" / "buffer_census.py"
result = subprocess.run([sys.executable, str(census), "--census", str(copy), "--cts-def", str(args.cts_def),
                         "--out", str(report)], capture_output=True, text=True)
sys.stdout.write(result.stdout)
sys.stdout.write(result.stderr)

listed = any(line.split()[1:] == [moved["name"], "FAIL"]
             for line in report.read_text().splitlines() if len(line.split()) == 3) if report.exists() else False
if result.returncode != 0 and MESSAGE in result.stderr and listed:
    print(f"hold_at_sram_pin: the census failed on {moved['name']} as it must")
    sys.exit(0)
sys.exit(f"hold_at_sram_pin: the census did not fail on {moved['name']} (exit {result.returncode})")
