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

DELAY = {check: re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s.*?-" + bound + r"\s.*\[get_ports \{(.+?)\}\]\s*$",
                           re.M)
         for check, bound in (("setup", "max"), ("hold", "min"))}
PERIOD = re.compile(r"^create_clock -name clk -period\s+([\d.]+)", re.M)
UNCERTAINTY = {check: re.compile(r"^set_clock_uncertainty -" + check + r"\s+([\d.]+)\s+clk\s*$", re.M)
               for check in ("setup", "hold")}
CHECKS = ("setup", "hold")
CORNERS = ("SS", "FF")


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_budgets(path, check="setup"):
    """The slice's own constraints of one mode and corner as sign-off read
    them, in ps: the -max port delays for setup, the -min ones for hold."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"the slice's constraints are unreadable ({error})")
    period = PERIOD.search(text)
    uncertainty = UNCERTAINTY[check].search(text)
    if not period or not uncertainty:
        raise Failure(f"{path} has no clk period or {check} uncertainty")
    budgets = {"in": {}, "out": {}}
    for direction, value, port in DELAY[check].findall(text):
        budgets["in" if direction == "input" else "out"][port] = 1000.0 * float(value)
    if not budgets["in"] or not budgets["out"]:
        raise Failure(f"{path} has no port delays")
    return 1000.0 * float(period.group(1)), 1000.0 * float(uncertainty.group(1)), budgets


def read_times(path, corner="SS", check="setup"):
    """Pin times of the four slices from the top's timing, in ps, written for
    this corner and check, with the early and late clock arrival at each
    copy's clock pin."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"the top's pin times are unreadable ({error})")
    period = None
    written_for = None
    clocks = {}
    pins = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "period":
            period = float(fields[2])
        elif fields[0] == "check":
            written_for = tuple(fields[1:])
        elif fields[0] == "clock":
            _, instance, _, early, late = fields
            clocks[instance] = (float(early), float(late))
        elif fields[0] in ("in", "out"):
            direction, instance, pin, time = fields
            value = None if time == "-" else float(time)
            if value is not None and not math.isfinite(value):
                raise Failure(f"{path}: {instance}/{pin} has the time {time}")
            pins.append((direction, instance, pin, value))
    if period is None or len(clocks) != 4 or not pins:
        raise Failure(f"{path} lacks the period, a slice's clock arrival or the pins")
    if written_for != (corner, check):
        raise Failure(f"{path} holds the times for {written_for}, not for {check} at {corner}")
    return period, clocks, pins


def read_reference(path, mode, corner):
    """Early and late clock arrival at the slice's reference register, inside
    the slice, from its clock pin (ps)."""
    try:
        fields = Path(path).read_text().rstrip("\n").split("\t")
    except OSError as error:
        raise Failure(f"the slice's reference register is unreadable ({error})")
    if len(fields) != 6 or fields[:3] != ["reference", mode, corner]:
        raise Failure(f"{path} does not give the reference register of {mode} at {corner}")
    try:
        early, late = float(fields[4]), float(fields[5])
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    if not early <= late:
        raise Failure(f"{path}: the early arrival {early} lies after the late one {late}")
    return fields[3], early, late


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ------------------------------------------------------------------------------
# Time outside a pin
# ------------------------------------------------------------------------------

def reference_time(direction, check, clock, reference):
    """The arrival at a copy's reference register that the slice's sign-off
    counted this port delay from: its clock pin's arrival at the top plus
    the slice's own latency to that register, early or late as the timer
    takes them. An input's -max delay and an output's -min delay count from
    the late arrival (the launch of a setup path, the capture of a hold
    path); an input's -min delay and an output's -max delay from the early
    one."""
    late = (direction == "in") == (check == "setup")
    return clock[1] + reference[1] if late else clock[0] + reference[0]


def outside_time(direction, time, reference, period, uncertainty, check="setup"):
    """The time that the top uses outside a pin, from the copy's reference
    register. At an input it runs to the top's arrival. At an output it is,
    for setup, what is left of the cycle after the top's required time, and
    for hold the time by which the top's hold requirement lies before the
    reference's arrival and the hold uncertainty."""
    if direction == "in":
        return time - reference
    if check == "hold":
        return reference + uncertainty - time
    return period - uncertainty - (time - reference)


def margin_of(check, budget, used):
    """Setup budgets bound the time outside from above, hold budgets from
    below."""
    return budget - used if check == "setup" else used - budget


def pin_margins(check, budgets, clocks, reference, pins, period, uncertainty):
    """Each timed pin with its budget, time outside and margin; pins that the
    top does not time; and pins timed at the top that have no budget."""
    timed, untimed, unbudgeted = [], [], []
    for direction, instance, pin, time in pins:
        budget = budgets[direction].get(pin)
        if budget is None:
            if time is not None:
                unbudgeted.append((instance, pin))
            continue
        if time is None:
            untimed.append((direction, instance, pin))
            continue
        at = reference_time(direction, check, clocks[instance], reference)
        used = outside_time(direction, time, at, period, uncertainty, check)
        timed.append((direction, instance, pin, budget, used, margin_of(check, budget, used)))
    return timed, untimed, unbudgeted


# ------------------------------------------------------------------------------
# Check of one mode at one corner
# ------------------------------------------------------------------------------

def check_mode(mode, corner, check, times_path, budget_path, reference_path):
    period, uncertainty, budgets = read_budgets(budget_path, check)
    top_period, clocks, pins = read_times(times_path, corner, check)
    if abs(top_period - period) > 0.01:
        raise Failure(f"the top runs clk at {top_period} ps, the slice's budgets at {period} ps")
    register, *reference = read_reference(reference_path, mode, corner)
    label = f"{mode} {corner} {check}"

    timed, untimed_pins, unbudgeted = pin_margins(check, budgets, clocks, reference, pins, period, uncertainty)
    failures = [f"{label} {instance}/{pin}: timed at the top, but the slice has no budget for it"
                for instance, pin in unbudgeted]
    worst = {}
    for direction, instance, pin, budget, used, margin in timed:
        key = (instance, direction, port_group(pin))
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, pin, budget, used)
    untimed = defaultdict(set)
    for direction, instance, pin in untimed_pins:
        untimed[instance].add(port_group(pin))

    print(f"\n{label}: clk {period:.2f} ps, {check} uncertainty {uncertainty:.0f} ps, reference register "
          f"{register} at {reference[0]:.1f} early and {reference[1]:.1f} late inside the slice")
    print(f"{'instance':<10} {'clk pin':>13} {'dir':<4} {'worst pin':<28} {'budget':>8} {'used':>8} {'margin':>8}")
    for instance in sorted(clocks):
        for direction in ("in", "out"):
            entries = [value for key, value in worst.items() if key[0] == instance and key[1] == direction]
            if not entries:
                failures.append(f"{label} {instance}: no {direction}put pin was timed")
                continue
            margin, pin, budget, used = min(entries)
            arrival = f"{clocks[instance][0]:.1f}/{clocks[instance][1]:.1f}"
            print(f"{instance:<10} {arrival:>13} {direction:<4} {pin:<28} {budget:>8.1f} {used:>8.1f} {margin:>8.1f}")

    bound = "a budget" if check == "setup" else "a least time"
    for (instance, direction, group), (margin, pin, budget, used) in sorted(worst.items()):
        if margin < 0:
            failures.append(f"{label} {instance} {group} ({direction}): {pin} takes {used:.1f} ps "
                            f"outside against {bound} of {budget:.1f} ps, {-margin:.1f} ps "
                            f"{'over' if check == 'setup' else 'short'}")
    for instance, groups in sorted(untimed.items()):
        print(f"note: {label} {instance}: no timed path at the top through {', '.join(sorted(groups))}")
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the slice pins at the top to the slice's own port budgets.")
    parser.add_argument("--check", action="append", nargs=6, required=True,
                        metavar=("MODE", "CORNER", "CHECK", "TIMES", "SLICE_SDC", "REFERENCE"),
                        help="a mode, SS or FF, setup or hold, the top's pin times, the slice's constraints of "
                             "that mode and corner as sign-off read them, and the clock arrival at the slice's "
                             "reference register inside the slice")
    arguments = parser.parse_args()

    failures = []
    for mode, corner, check, times_path, budget_path, reference_path in arguments.check:
        if corner not in CORNERS or check not in CHECKS:
            failures.append(f"{mode}: {corner} {check} is not SS or FF and setup or hold")
            continue
        try:
            failures += check_mode(mode, corner, check, times_path, budget_path, reference_path)
        except Failure as error:
            failures.append(f"{mode} {corner} {check}: {error}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"PASS slice port budgets hold in all four positions in {len(arguments.check)} "
              "checks of mode, corner and kind")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
