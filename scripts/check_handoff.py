#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py : hand-off views held to the layout
# ==============================================================================

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "mbist", "shift", "capture")

# A view must give every compared arc within half the hold margin that the
# top's layout keeps at the slice pins (HOLD_SLACK_MARGIN, 10 ps)
ARC_TOLERANCE_PS = 5.0

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------


def view_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def head(path, size=4096):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


def check_files(level, folder, failures):
    """Every view is there, not empty, and of its kind and design."""
    present = []
    for name in view_files(level):
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"files: {name} is missing or empty")
            continue
        text = head(path)
        kind = path.suffix
        if kind == ".gds" and not text.startswith("\x00\x06\x00\x02"):
            failures.append(f"files: {name} does not begin with a GDS header")
        elif kind == ".lef" and not re.search(rf"^MACRO {re.escape(level)}\s*$", open(path).read(), re.M):
            failures.append(f"files: {name} has no MACRO {level}")
        elif kind == ".v" and not re.search(rf"^module {re.escape(level)}\b", text, re.M):
            failures.append(f"files: {name} does not begin with module {level}")
        elif kind == ".spef" and f'*DESIGN "{level}"' not in text:
            failures.append(f"files: {name} is not the parasitics of {level}")
        elif kind == ".sdc" and "create_clock" not in open(path).read():
            failures.append(f"files: {name} creates no clock")
        elif kind == ".lib" and not re.search(r"^library\s*\(", text, re.M):
            failures.append(f"files: {name} is no Liberty library")
        present.append((name, path.stat().st_size))
    return present


# ------------------------------------------------------------------------------
# Layout facts written from the database
# ------------------------------------------------------------------------------


def read_layout(path):
    layout = {"pins": collections.defaultdict(list), "layers": {}}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "units":
            layout["units"] = int(fields[1])
        elif fields[0] == "die":
            layout["die"] = tuple(int(value) for value in fields[1:5])
        elif fields[0] == "pin":
            name, direction, use, layer = fields[1:5]
            layout["pins"][name].append((layer, tuple(int(value) for value in fields[5:9])))
            layout.setdefault("directions", {})[name] = direction
            layout.setdefault("uses", {})[name] = use
        elif fields[0] == "layer":
            layout["layers"][fields[1]] = (fields[2], tuple(int(value) for value in fields[3:7]))
    for key in ("units", "die"):
        if key not in layout:
            raise ValueError(f"{path} gives no {key}")
    return layout


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------


def read_lef(path, units):
    """The macro's size, its pins with their shapes, and its obstructions, in
    database units."""
    def rect(words):
        numbers = [float(word) for word in words if re.fullmatch(r"-?[\d.]+", word)][-4:]
        return tuple(round(value * units) for value in numbers)

    macro = {"pins": collections.defaultdict(list), "obstructions": collections.defaultdict(list),
             "directions": {}, "uses": {}}
    pin = None
    block = None
    layer = None
    for line in open(path):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE" and pin is None:
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "ORIGIN" and pin is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            macro["pins"][pin]
        elif keyword == "DIRECTION" and pin is not None:
            macro["directions"][pin] = words[1]
        elif keyword == "USE" and pin is not None:
            macro["uses"][pin] = words[1]
        elif keyword in ("PORT", "OBS"):
            block = keyword
        elif keyword == "LAYER" and block is not None:
            layer = words[1]
        elif keyword == "RECT" and block == "PORT":
            macro["pins"][pin].append((layer, rect(words[1:])))
        elif keyword == "RECT" and block == "OBS":
            macro["obstructions"][layer].append(rect(words[1:]))
        elif keyword == "END":
            if len(words) == 1:
                block = None
            elif words[1] == pin:
                pin = None
    if "name" not in macro or "size" not in macro:
        raise ValueError(f"{path} holds no macro with a size")
    return macro


def shape_text(shapes, units):
    return ", ".join(f"{layer} ({' '.join(f'{value / units:.3f}' for value in box)})"
                     for layer, box in shapes) or "none"


def sides(shapes, die):
    x0, y0, x1, y1 = die
    found = set()
    for _, (a0, b0, a1, b1) in shapes:
        if a0 <= x0:
            found.add("W")
        if a1 >= x1:
            found.add("E")
        if b0 <= y0:
            found.add("S")
        if b1 >= y1:
            found.add("N")
    return "".join(side for side in "NSWE" if side in found) or "inside"


def covered(extent, rects):
    """Whether the rectangles together cover the extent, which may be a line
    or a point."""
    x0, y0, x1, y1 = extent
    xs = sorted({x0, x1} | {x for r in rects for x in (r[0], r[2]) if x0 < x < x1})
    ys = sorted({y0, y1} | {y for r in rects for y in (r[1], r[3]) if y0 < y < y1})
    columns = list(zip(xs, xs[1:])) or [(x0, x1)]
    rows = list(zip(ys, ys[1:])) or [(y0, y1)]
    for a0, a1 in columns:
        for b0, b1 in rows:
            x, y = (a0 + a1) / 2, (b0 + b1) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


def check_lef(lef, layout, level, failures):
    units = layout["units"]
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Size
    if lef["name"] != level:
        failures.append(f"lef: macro {lef['name']}, the level is {level}")
    if lef["size"] != (width, height):
        failures.append(f"lef: size {lef['size'][0] / units} by {lef['size'][1] / units} um, "
                        f"the die is {width / units} by {height / units} um")
    if lef.get("origin", (0.0, 0.0)) != (0.0, 0.0) or die[:2] != (0, 0):
        failures.append(f"lef: origin {lef.get('origin')} against a die from {die[:2]}")
    print(f"size     {width / units:.3f} by {height / units:.3f} um in both")

    # Pins: names, direction and use, shapes, sides
    lef_names, layout_names = set(lef["pins"]), set(layout["pins"])
    for name in sorted(layout_names - lef_names):
        failures.append(f"lef: pin {name} of the layout is missing")
    for name in sorted(lef_names - layout_names):
        failures.append(f"lef: pin {name} is not in the layout")
    per_side = collections.Counter()
    for name in sorted(lef_names & layout_names):
        if lef["directions"].get(name) != layout["directions"][name]:
            failures.append(f"lef: pin {name} is {lef['directions'].get(name, 'without direction')}, "
                            f"{layout['directions'][name]} in the layout")
        if lef["uses"].get(name, "SIGNAL") != layout["uses"][name]:
            failures.append(f"lef: pin {name} is used as {lef['uses'].get(name)}, "
                            f"{layout['uses'][name]} in the layout")
        lef_shapes = sorted(lef["pins"][name])
        layout_shapes = sorted(layout["pins"][name])
        if lef_shapes != layout_shapes:
            extra = sorted(set(lef_shapes) - set(layout_shapes))
            missing = sorted(set(layout_shapes) - set(lef_shapes))
            failures.append(f"lef: pin {name} has {len(lef_shapes)} shapes, the layout {len(layout_shapes)}; "
                            f"LEF alone {shape_text(extra[:2], units)}, layout alone {shape_text(missing[:2], units)}")
        lef_sides, layout_sides = sides(lef_shapes, die), sides(layout_shapes, die)
        if lef_sides != layout_sides:
            failures.append(f"lef: pin {name} on side {lef_sides}, {layout_sides} in the layout")
        layers = "+".join(sorted({layer for layer, _ in layout_shapes}))
        per_side[(layout_sides, layers)] += 1
    print(f"pins     {len(lef_names)} in the LEF, {len(layout_names)} in the layout")
    for (side, layers), count in sorted(per_side.items()):
        print(f"         {count:5d} on side {side:<6} on {layers}")

    # Obstructions: the layers in use and no other, each covering what the
    # layout holds on it, all within the die
    used = {name: extent for name, (kind, extent) in layout["layers"].items() if kind != "CUT"}
    blocked = set(lef["obstructions"])
    for name in sorted(set(used) - blocked):
        failures.append(f"lef: no obstruction on {name}, which the layout uses")
    for name in sorted(blocked - set(used)):
        failures.append(f"lef: obstruction on {name}, which the layout leaves free")
    for name in sorted(set(used) & blocked):
        rects = lef["obstructions"][name]
        if not covered(used[name], rects):
            failures.append(f"lef: the obstruction on {name} leaves part of the layout's shapes "
                            f"({', '.join(str(value / units) for value in used[name])} um) open")
        for r in rects:
            if r[0] < die[0] or r[1] < die[1] or r[2] > die[2] or r[3] > die[3]:
                failures.append(f"lef: obstruction on {name} reaches outside the die")
                break
    print(f"blocked  {' '.join(sorted(blocked, key=layer_order))}")
    print(f"in use   {' '.join(sorted(used, key=layer_order))}")


def layer_order(name):
    match = re.fullmatch(r"M(\d+)", name)
    return (1, int(match.group(1)), name) if match else (0, 0, name)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def read_liberty(path):
    """The cell's name, its pins with their directions, and its supply pins."""
    cells = {}
    stack = []
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        for line in stream:
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                entry = {"kind": kind, "name": name, "direction": None}
                if kind == "cell":
                    cells[name] = {"pins": {}, "pg_pins": set()}
                    entry["cell"] = name
                elif stack:
                    entry["cell"] = stack[-1].get("cell")
                    entry["parent"] = stack[-1]
                stack.append(entry)
                if kind == "pg_pin" and entry.get("cell"):
                    cells[entry["cell"]]["pg_pins"].add(name)
            match = DIRECTION.match(line)
            if match and stack and stack[-1]["kind"] in ("pin", "bus"):
                stack[-1]["direction"] = match.group(1)
            for _ in range(line.count("}")):
                if not stack:
                    break
                entry = stack.pop()
                if entry["kind"] == "pin" and entry.get("cell"):
                    parent = entry.get("parent", {})
                    direction = entry["direction"] or (parent.get("direction") if parent.get("kind") == "bus" else None)
                    range_match = RANGE.match(entry["name"])
                    if range_match:
                        base, first, last = range_match.group(1), int(range_match.group(2)), int(range_match.group(3))
                        step = 1 if last >= first else -1
                        names = [f"{base}[{bit}]" for bit in range(first, last + step, step)]
                    else:
                        names = [entry["name"]]
                    for name in names:
                        cells[entry["cell"]]["pins"][name] = direction
    return cells


def check_liberty(path, lef, failures):
    label = f"liberty {path.name}"
    cells = read_liberty(path)
    if lef["name"] not in cells:
        failures.append(f"{label}: no cell {lef['name']} (cells: {' '.join(cells) or 'none'})")
        return
    cell = cells[lef["name"]]
    supplies = {name for name, use in lef["uses"].items() if use in ("POWER", "GROUND")}
    signals = set(lef["pins"]) - supplies
    for name in sorted(signals - set(cell["pins"])):
        failures.append(f"{label}: pin {name} of the LEF is missing")
    for name in sorted(set(cell["pins"]) - signals):
        failures.append(f"{label}: pin {name} is not in the LEF")
    for name in sorted(signals & set(cell["pins"])):
        direction = (cell["pins"][name] or "none").upper()
        if direction != lef["directions"].get(name):
            failures.append(f"{label}: pin {name} is {direction}, {lef['directions'].get(name, 'without direction')} in the LEF")
    if cell["pg_pins"] != supplies:
        failures.append(f"{label}: supply pins {' '.join(sorted(cell['pg_pins']))}, "
                        f"the LEF has {' '.join(sorted(supplies))}")
    print(f"{label}: {len(cell['pins'])} pins and {len(cell['pg_pins'])} supply pins")


# ------------------------------------------------------------------------------
# View timing against flat timing
# ------------------------------------------------------------------------------


def check_arcs(paths, failures):
    rows = {}
    for path in paths:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                failures.append(f"arcs: unreadable line in {path}: {line.strip()}")
                continue
            side, corner, port, kind, value, point = fields
            rows[(corner, port, kind, side)] = (float(value), point)
    keys = sorted({key[:3] for key in rows}, key=lambda key: (CORNERS.index(key[0]), key[2].startswith("clock"), key[1], key[2]))
    if not keys:
        failures.append("arcs: no timing was compared")
        return
    print(f"{'corner':<7} {'port':<18} {'arc':<20} {'view (ps)':>10} {'flat (ps)':>10} {'diff (ps)':>10}  flat path end")
    worst = collections.defaultdict(float)
    for corner, port, kind in keys:
        view = rows.get((corner, port, kind, "view"))
        flat = rows.get((corner, port, kind, "flat"))
        if view is None or flat is None:
            failures.append(f"arcs: {corner} {port} {kind} was timed on one side only")
            continue
        difference = view[0] - flat[0]
        worst[corner] = max(worst[corner], abs(difference))
        print(f"{corner:<7} {port:<18} {kind:<20} {view[0]:>10.2f} {flat[0]:>10.2f} {difference:>10.2f}  {flat[1]}")
        if abs(difference) > ARC_TOLERANCE_PS:
            failures.append(f"arcs: {corner} {port} {kind}: the view gives {view[0]:.2f} ps, "
                            f"flat timing {flat[0]:.2f} ps ({difference:+.2f} ps, at most {ARC_TOLERANCE_PS} ps)")
    for corner, value in worst.items():
        print(f"largest difference at {corner}: {value:.2f} ps")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Holds a level's hand-off views to its layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=Path, help="the level's hand-off folder")
    parser.add_argument("--layout", required=True, type=Path, help="facts written from the final database")
    parser.add_argument("--lef", type=Path, help="LEF to check, in place of the one in the folder")
    parser.add_argument("--arcs", nargs="*", default=[], type=Path,
                        help="port arcs of the view and of flat timing, one file a side and corner")
    arguments = parser.parse_args()

    failures = []
    print(f"== {arguments.level}")
    present = check_files(arguments.level, arguments.views, failures)
    for name, size in present:
        print(f"view     {name:<28} {size:>12d} bytes")

    try:
        layout = read_layout(arguments.layout)
        lef = read_lef(arguments.lef or arguments.views / f"{arguments.level}.lef", layout["units"])
    except (OSError, ValueError) as error:
        failures.append(f"cannot run: {error}")
    else:
        check_lef(lef, layout, arguments.level, failures)
        for corner in CORNERS:
            path = arguments.views / f"{arguments.level}_{corner}.lib"
            if path.is_file():
                check_liberty(path, lef, failures)

    if arguments.arcs:
        try:
            check_arcs(arguments.arcs, failures)
        except (OSError, ValueError) as error:
            failures.append(f"arcs cannot run: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"HANDOFF FAIL {arguments.level}: {len(failures)} faults")
        return 1
    print(f"HANDOFF PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
