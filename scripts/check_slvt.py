#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py : SLVT share of each level's final netlist
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 28.0

# Kit cells end in their threshold flavour: R (RVT), L (LVT), SL (SLVT)
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_flavours(path):
    text = open(path).read()
    counts = Counter()
    for base, flavour in CELL.findall(text):
        if base.startswith(PHYSICAL):
            continue
        counts[flavour] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Holds each level's final netlist to the SLVT cap.")
    parser.add_argument("--level", action="append", nargs=2, required=True, metavar=("NAME", "NETLIST"))
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    arguments = parser.parse_args()

    failures = 0
    print(f"{'level':<14} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'cells':>8} {'SLVT share':>11}")
    for name, path in arguments.level:
        try:
            counts = count_flavours(path)
        except OSError as error:
            print(f"FAIL {name}: netlist unreadable ({error})")
            failures += 1
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {name}: no kit cell found in {path}")
            failures += 1
            continue
        share = 100.0 * counts["SL"] / total
        print(f"{name:<14} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {total:>8} {share:>10.1f}%")
        if share > arguments.limit:
            print(f"FAIL {name}: SLVT is {share:.1f}% of {total} cells, at most {arguments.limit:.0f}%")
            failures += 1
        else:
            print(f"PASS {name}: SLVT is {share:.1f}% of {total} cells, at most {arguments.limit:.0f}%")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
