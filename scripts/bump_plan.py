#!/usr/bin/env python3
# =============================================================================
# bump_plan.py : supply bumps of the top and their feed points
# =============================================================================
"""Write the top's supply feed points into its sign-off configuration.

The block between the two marker lines of signoff/coronet_vlsq.toml is
replaced. With --check the file is only compared, and a difference fails.
"""

import argparse
import re
import sys

# M9 mesh of flow/coronet_vlsq/pdn.tcl: one VSS and one VDD strap a pair
CORE_X0 = 0.54
M9_OFFSET = 10.0
M9_WIDTH = 1.7
M9_SPACING = 1.0
M9_PITCH = 5.4

# Bumps: every eighth strap pair, 16 um pads over three straps of their rail
COLUMN_PITCH = 8 * M9_PITCH
PAD = 16.0
FEED_STEP = 4.0
ROWS = {"south": 33.0, "middle": 65.88, "north": 98.76}

BEGIN = "# Feed points below are written by scripts/bump_plan.py"
END = "# End of the feed points written by scripts/bump_plan.py"


def core_x1(text, config):
    match = re.search(r"^export CORE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
    if not match:
        sys.exit(f"bump_plan: no CORE_AREA in {config}")
    return float(match.group(3))


def centre_column(text, config):
    origins = re.search(r"^export SLICE_ORIGINS\s*=\s*(.+)$", text, re.M)
    if not origins:
        sys.exit(f"bump_plan: no SLICE_ORIGINS in {config}")
    starts = [float(value) for value in origins.group(1).split()]
    if len(starts) != 4:
        sys.exit("bump_plan: four slice origins expected")
    return starts[1], starts[2]


def strap_centre(net, pair):
    west = CORE_X0 + M9_OFFSET + pair * M9_PITCH
    if net == "VDD":
        west += M9_WIDTH + M9_SPACING
    return west + M9_WIDTH / 2


def bumps(x1, slice_width, centre):
    """(net, row, pair) of every bump"""
    west = centre[0] + slice_width
    east = centre[1]

    # The columns are set so that a half-pitch bump stands over the middle
    # of the centre column, where the descriptor table and most of the
    # top's logic draw their current
    middle_pair = round(((west + east) / 2 - strap_centre("VDD", 0)) / M9_PITCH)
    phase = (middle_pair - 4) % 8
    placed = []
    column = 0
    while True:
        pair = column * 8 + phase
        if strap_centre("VDD", pair) + PAD / 2 > x1:
            break
        south = "VDD" if column % 2 == 0 else "VSS"
        north = "VSS" if column % 2 == 0 else "VDD"
        placed.append((south, "south", pair))
        placed.append((north, "north", pair))

        # The centre column draws nine tenths of the top's own power. Over
        # it and half a column beyond, a middle row takes the rail that the
        # south row lacks, and between the columns the south row gets a VDD
        # bump and the north row a VSS bump.
        x = strap_centre("VDD", pair)
        if west - COLUMN_PITCH / 2 <= x <= east + COLUMN_PITCH / 2:
            placed.append((north if south == "VDD" else "VDD", "middle", pair))
        if west <= x + COLUMN_PITCH / 2 <= east:
            placed.append(("VDD", "south", pair + 4))
            placed.append(("VSS", "north", pair + 4))
        column += 1
    return placed


def feed_points(placed, x1):
    points = {"VDD": [], "VSS": []}
    for net, row, pair in placed:
        for side in (-1, 0, 1):
            strap = pair + side
            if strap < 0 or strap_centre(net, strap) + M9_WIDTH / 2 > x1:
                continue
            x = strap_centre(net, strap)
            steps = int(PAD / FEED_STEP)
            for step in range(steps + 1):
                y = ROWS[row] - PAD / 2 + step * FEED_STEP
                points[net].append((round(x, 3), round(y, 3)))
    return points


def block(points):
    lines = [BEGIN, "# (16 um bumps over three M9 straps of their rail, five points along each)"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        row = []
        for x, y in sorted(points[net]):
            row.append(f'["M9", {x:.2f}, {y:.2f}]')
            if len(row) == 5:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/coronet_vlsq/config.mk")
    parser.add_argument("--slice-config", default="flow/vlsq_slice/config.mk")
    parser.add_argument("--toml", default="signoff/coronet_vlsq.toml")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    slice_die = re.search(r"^export DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                          open(args.slice_config).read(), re.M)
    if not slice_die:
        sys.exit(f"bump_plan: no DIE_AREA in {args.slice_config}")
    config = open(args.config).read()
    x1 = core_x1(config, args.config)
    placed = bumps(x1, float(slice_die.group(3)), centre_column(config, args.config))
    points = feed_points(placed, x1)
    text = open(args.toml).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"bump_plan: {args.toml} has no feed point markers")
    head = text[:text.index(BEGIN)]
    tail = text[text.index(END) + len(END) + 1:]
    new = head + block(points) + tail

    for net in ("VDD", "VSS"):
        count = sum(1 for bump in placed if bump[0] == net)
        print(f"{net}: {count} bumps, {len(points[net])} feed points")
    if args.check:
        if new != text:
            sys.exit(f"bump_plan: the feed points in {args.toml} differ from the plan")
        print("feed points match the plan")
        return
    open(args.toml, "w").write(new)


if __name__ == "__main__":
    main()
