#!/usr/bin/env python3
# ============================================================================
# open_items.py
# Verdict of a check log against the listed open items
# ============================================================================
"""Usage: open_items.py LOG SCRIPT CONFIGURATION [PENDING]

Passes when the log ends with "SCRIPT: PASS". When it ends with
"SCRIPT: FAIL (N)", it passes only if each of its N "FAIL item:" lines is
listed in the pending file under CONFIGURATION-item, and prints those items
as open. Anything else fails, a log without a verdict line included.
"""

import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        return 2
    log_path, script, config = sys.argv[1:4]
    pending_path = sys.argv[4] if len(sys.argv) == 5 else "signoff/pending"

    try:
        lines = open(log_path).read().splitlines()
    except OSError as error:
        print(f"open_items: FAIL, cannot read {log_path}: {error}")
        return 1

    verdicts = [line for line in lines if line.startswith(f"{script}: ")]
    if not verdicts:
        print(f"open_items: FAIL, {log_path} has no verdict line of {script}")
        return 1
    verdict = verdicts[-1]
    if verdict == f"{script}: PASS":
        return 0

    match = re.fullmatch(rf"{re.escape(script)}: FAIL \((\d+)\)", verdict)
    if not match:
        print(f"open_items: FAIL, unread verdict line: {verdict}")
        return 1
    failed = [re.match(r"FAIL (\S+):", line).group(1) for line in lines if re.match(r"FAIL \S+:", line)]
    if len(failed) != int(match.group(1)):
        print(f"open_items: FAIL, {len(failed)} failed items read, the verdict counts {match.group(1)}")
        return 1

    listed = set()
    try:
        for row in open(pending_path):
            if row.strip() and not row.startswith("#"):
                listed.add(row.split()[0])
    except OSError:
        pass

    unlisted = [item for item in failed if f"{config}-{item}" not in listed]
    for item in failed:
        state = "FAIL" if item in unlisted else "OPEN"
        print(f"open_items: {state} {config}-{item}" + ("" if item in unlisted else " (listed in signoff/pending)"))
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
