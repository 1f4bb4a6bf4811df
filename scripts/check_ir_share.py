#!/usr/bin/env python3
# ==============================================================================
# check_ir_share.py : static drop of slice and top together
# ==============================================================================

import argparse
import json
import re
import sys

# The drops of the two levels add, so the 2.5% of the specification is
# shared out between them
TOTAL_PCT = 2.5
SHARE_PCT = {"slice": 1.0, "top": 1.5}

ITEM = re.compile(r"^\s*(-?[\d.]+)\s*%\s*\(at most\s+([\d.]+)\)")


class Failure(Exception):
    pass


def read_drops(path):
    """Sign-off's drop of each rail, with the limit it applied and its verdict."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failure(f"{path} is unreadable ({error})")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{path} holds no IR check: sign-off's ir check did not run")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = ITEM.match(item.get("text", ""))
        if not name.startswith("drop/") or not match:
            continue
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), item.get("status"))
    if not drops:
        raise Failure(f"{path}: the ir check ({check.get('status')}) gives no drop figure")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Adds the static drop of the slice and the top, rail by rail.")
    parser.add_argument("--slice", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    arguments = parser.parse_args()

    failures = []
    levels = {}
    for level in ("slice", "top"):
        try:
            levels[level] = read_drops(getattr(arguments, level))
        except Failure as error:
            failures.append(f"{level}: {error}")

    if len(levels) == 2:
        rails = sorted(set(levels["slice"]) | set(levels["top"]))
        print(f"{'rail':<6} {'slice (%)':>10} {'top (%)':>10} {'sum (%)':>10} {'limit (%)':>10}")
        for rail in rails:
            if rail not in levels["slice"] or rail not in levels["top"]:
                failures.append(f"{rail}: no drop figure at both levels")
                continue
            total = levels["slice"][rail][0] + levels["top"][rail][0]
            print(f"{rail:<6} {levels['slice'][rail][0]:>10.3f} {levels['top'][rail][0]:>10.3f} {total:>10.3f} {TOTAL_PCT:>10.1f}")
            if total > TOTAL_PCT:
                failures.append(f"{rail}: slice and top drop {total:.3f}% together, at most {TOTAL_PCT}%")

            # Each level's own verdict is sign-off's; only its limit is held to the share
            for level in ("slice", "top"):
                drop, limit, status = levels[level][rail]
                if abs(limit - SHARE_PCT[level]) > 1e-6:
                    failures.append(f"{rail}: sign-off held the {level} to {limit}%, its share is {SHARE_PCT[level]}%")
                if status != "pass":
                    failures.append(f"{rail}: sign-off's verdict on the {level} is {status} ({drop:.3f}% against {limit}%)")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"PASS static drop of slice and top within {TOTAL_PCT}% on every rail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
