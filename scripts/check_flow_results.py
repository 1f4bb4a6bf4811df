#!/usr/bin/env python3
# =============================================================================
# check_flow_results.py : routed slack and router DRC against pending
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def read_figure(path, label):
    text = Path(path).read_text()
    match = re.search(rf"^{label}\s+WNS\s+(-?[0-9.]+)\s+ps", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{path}: no '{label} WNS' line")
    return float(match.group(1))


def count_markers(path):
    text = Path(path).read_text()
    return len(re.findall(r"^violation type:", text, re.MULTILINE))


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", action="append", nargs=4, required=True,
                        metavar=("NAME", "SETUP_RPT", "HOLD_RPT", "DRC_RPT"))
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failures = []

    for name, setup_report, hold_report, drc_report in args.level:
        try:
            results = {
                f"flow_setup_{name}": (read_figure(setup_report, "setup"), "ps"),
                f"flow_hold_{name}": (read_figure(hold_report, "hold"), "ps"),
                f"flow_drc_{name}": (-count_markers(drc_report), "markers"),
            }
        except (OSError, ValueError) as error:
            failures.append(f"{name}: cannot read the flow's results ({error})")
            continue

        # Each figure fails below zero; DRC markers count as negative
        for key, (value, unit) in results.items():
            shown = -value if unit == "markers" else value
            missed = value < 0
            if missed and key in listed:
                print(f"PENDING {key}: {shown:g} {unit}")
            elif missed:
                failures.append(f"{key}: {shown:g} {unit}, not listed in {args.pending}")
            elif key in listed:
                failures.append(f"{key}: listed in {args.pending} but passes ({shown:g} {unit})")
            else:
                print(f"PASS    {key}: {shown:g} {unit}")

    for failure in failures:
        print(f"FAIL    {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
