#!/usr/bin/env python3
# ==============================================================================
# check_slice_budgets.py : slice port budgets in all four positions
# ==============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s.*?-max\s.*\[get_ports \{(.+?)\}\]\s*$", re.M)
PERIOD = re.compile(r"^create_clock -name clk -period\s+([\d.]+)", re.M)
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -setup\s+([\d.]+)\s+clk\s*$", re.M)


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_budgets(path):
    """The slice's own constraints of one mode as sign-off read them, in ps."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"the slice's constraints are unreadable ({error})")
    period = PERIOD.search(text)
    uncertainty = UNCERTAINTY.search(text)
    if not period or not uncertainty:
        raise Failure(f"{path} has no clk period or setup uncertainty")
    budgets = {"in": {}, "out": {}}
    for direction, value, port in DELAY.findall(text):
        budgets["in" if direction == "input" else "out"][port] = 1000.0 * float(value)
    if not budgets["in"] or not budgets["out"]:
        raise Failure(f"{path} has no port delays")
    return 1000.0 * float(period.group(1)), 1000.0 * float(uncertainty.group(1)), budgets


def read_times(path):
    """Pin times of the four slices from the top's timing, in ps."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"the top's pin times are unreadable ({error})")
    period = None
    clocks = {}
    pins = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "period":
            period = float(fields[2])
        elif fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] in ("in", "out"):
            direction, instance, pin, time = fields
            value = None if time == "-" else float(time)
            if value is not None and not math.isfinite(value):
                raise Failure(f"{path}: {instance}/{pin} has the time {time}")
            pins.append((direction, instance, pin, value))
    if period is None or len(clocks) != 4 or not pins:
        raise Failure(f"{path} lacks the period, a slice's clock arrival or the pins")
    return period, clocks, pins


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def outside_time(direction, time, clock, latency, period, uncertainty):
    """The time that the top uses outside a pin, counted from the mean clock
    arrival at the slice's registers (its clk pin plus its own latency). At
    an output it is what is left of the cycle after the top's required time."""
    mean = clock + latency
    if direction == "in":
        return time - mean
    return period - uncertainty - (time - mean)


# ------------------------------------------------------------------------------
# Check of one mode
# ------------------------------------------------------------------------------

def check_mode(mode, times_path, budget_path, latency):
    period, uncertainty, budgets = read_budgets(budget_path)
    top_period, clocks, pins = read_times(times_path)
    if abs(top_period - period) > 0.01:
        raise Failure(f"the top runs clk at {top_period} ps, the slice's budgets at {period} ps")

    worst = {}
    untimed = defaultdict(set)
    failures = []
    for direction, instance, pin, time in pins:
        budget = budgets[direction].get(pin)
        if budget is None:
            if time is not None:
                failures.append(f"{mode} {instance}/{pin}: timed at the top, but the slice has no budget for it")
            continue
        if time is None:
            untimed[instance].add(port_group(pin))
            continue
        used = outside_time(direction, time, clocks[instance], latency, period, uncertainty)
        margin = budget - used
        key = (instance, direction, port_group(pin))
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, pin, budget, used)

    print(f"\n{mode}: clk {period:.2f} ps, setup uncertainty {uncertainty:.0f} ps, slice latency {latency:.1f} ps")
    print(f"{'instance':<10} {'clk pin':>8} {'dir':<4} {'worst pin':<28} {'budget':>8} {'used':>8} {'margin':>8}")
    for instance in sorted(clocks):
        for direction in ("in", "out"):
            entries = [value for key, value in worst.items() if key[0] == instance and key[1] == direction]
            if not entries:
                failures.append(f"{mode} {instance}: no {direction}put pin was timed")
                continue
            margin, pin, budget, used = min(entries)
            print(f"{instance:<10} {clocks[instance]:>8.1f} {direction:<4} {pin:<28} {budget:>8.1f} {used:>8.1f} {margin:>8.1f}")

    for (instance, direction, group), (margin, pin, budget, used) in sorted(worst.items()):
        if margin < 0:
            failures.append(f"{mode} {instance} {group} ({direction}): {pin} takes {used:.1f} ps "
                            f"outside against a budget of {budget:.1f} ps, {-margin:.1f} ps over")
    for instance, groups in sorted(untimed.items()):
        print(f"note: {mode} {instance}: no timed path at the top through {', '.join(sorted(groups))}")
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the slice pins at the top to the slice's own port budgets.")
    parser.add_argument("--mode", action="append", nargs=3, required=True, metavar=("MODE", "TIMES", "SLICE_SDC"),
                        help="a mode, the top's pin times and the slice's constraints as sign-off read them")
    parser.add_argument("--latency", required=True, help="mean clock latency inside the slice's timing view (ps)")
    arguments = parser.parse_args()

    failures = []
    try:
        latency = float(Path(arguments.latency).read_text().split()[0])
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL the slice's latency is unreadable ({error})")
        return 1
    for mode, times_path, budget_path in arguments.mode:
        try:
            failures += check_mode(mode, times_path, budget_path, latency)
        except Failure as error:
            failures.append(f"{mode}: {error}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"PASS slice port budgets hold in all four positions in {len(arguments.mode)} modes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
