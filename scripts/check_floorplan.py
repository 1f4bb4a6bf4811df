#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets of the specification and the floorplan document
# ------------------------------------------------------------------------------

TARGETS = {
    "vlsq_slice": {
        "chains": 16,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "utilization": 62.0,
        "control_reach": 95.0,
        "lrb_to_sdb": 35.0,
    },
    "coronet_vlsq": {
        "chains": 8,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "channel": 10.0,
        "slice_orient": {"u_slice0": "N", "u_slice1": "N", "u_slice2": "FN", "u_slice3": "FN"},
    },
}

UTILIZATION_TOLERANCE = 2.0
CHAIN_SPREAD = 0.10
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SRAM_MASTERS = ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")

# The kit's SRAM pins all lie on the unturned macro's west edge; after each
# DEF orientation they face this way
PIN_EDGE = {"N": "W", "FS": "W", "S": "E", "FN": "E", "W": "S", "FE": "S", "E": "N", "FW": "N"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, item, message):
        print(("PASS " if ok else "FAIL ") + item + ": " + message)
        if not ok:
            self.failures += 1


def die(message):
    print("FAIL unreadable: " + message)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_config(path):
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        die(f"{path}: {error}")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            die(f"{path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [item.split() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        die(f"{path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        die(f"{path} has no units or die area")
    dbu = float(units.group(1))
    layout = {"dbu": dbu, "die": [int(v) / dbu for v in area.groups()]}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + 0.27))
    if not rows:
        die(f"{path} has no rows")
    layout["core"] = [min(r[0] for r in rows), min(r[1] for r in rows),
                      max(r[2] for r in rows), max(r[3] for r in rows)]

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu, words[index + 5])
        components[name] = {"master": master, "place": place}
    layout["components"] = components

    pins = {}
    for words in statements(text, "PINS"):
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins[name] = {"layer": layer, "place": place, "use": use}
    layout["pins"] = pins

    blockages = []
    for words in statements(text, "BLOCKAGES"):
        if words[1] != "PLACEMENT" or "RECT" not in words:
            continue
        index = words.index("RECT")
        box = [int(words[index + k]) / dbu for k in (2, 3, 6, 7)]
        kind = "soft" if "SOFT" in words else "partial" if "PARTIAL" in words else "hard"
        blockages.append((kind, box))
    layout["blockages"] = blockages

    supply_layers = set()
    for words in statements(text, "SPECIALNETS"):
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED") and words[index + 1] in LAYERS:
                supply_layers.add(words[index + 1])
    layout["supply_layers"] = supply_layers

    nets = {}
    for words in statements(text, "NETS"):
        connections = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
            connections.append((match.group(1), match.group(2)))
        nets[words[1]] = connections
    layout["nets"] = nets
    return layout


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def box_of(layout, sizes, name):
    component = layout["components"][name]
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def edge_of(layout, point):
    x0, y0, x1, y1 = layout["die"]
    x, y = point
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    return min(distances, key=distances.get)


def is_cell(master, sizes):
    return master in sizes and master not in SRAM_MASTERS and master != "vlsq_slice"


def close(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


# Macros stand on the 48 nm track grid, so flush means within 50 nm
def flush(a, b):
    return close(a, b, 0.05)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(report, layout, settings):
    for key, values in (("DIE_AREA", layout["die"]), ("CORE_AREA", layout["core"])):
        if key not in settings:
            report.check(False, "outline", f"{key} is not set in the configuration")
            continue
        wanted = [float(v) for v in settings[key].split()]
        same = all(close(a, b) for a, b in zip(wanted, values))
        report.check(same, "outline", f"{key} {settings[key]} against the layout's {' '.join(f'{v:.3f}' for v in values)}")


def check_placed(report, layout):
    unplaced = [name for name, component in layout["components"].items() if component["place"] is None]
    report.check(not unplaced, "placement", f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))
    return not unplaced


def check_layers(report, layout, settings, target):
    top = target["top_layer"]
    report.check(settings.get("MAX_ROUTING_LAYER") == top, "layers",
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} against {top}")
    limit = LAYERS.index(top)
    high = [name for name, pin in layout["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and (pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > limit)]
    report.check(not high, "layers", f"{len(high)} signal pins above {top}" + (f", first {high[0]}" if high else ""))
    supply_top = target["top_supply_layer"]
    used = sorted(layout["supply_layers"], key=LAYERS.index)
    report.check(bool(used) and used[-1] == supply_top, "layers", f"supply grid on {' '.join(used) or 'nothing'}, up to {supply_top}")


def check_utilization(report, layout, sizes, target):
    core = layout["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    share = 100.0 * used / core_area
    wanted = target["utilization"]
    report.check(abs(share - wanted) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{share:.1f}% of the core ({used:.0f} of {core_area:.0f} um2), target {wanted:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")


def check_keepouts(report, layout, sizes, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    macros = [name for name, c in layout["components"].items() if c["master"] in SRAM_MASTERS + ("vlsq_slice",)]
    boxes = {name: box_of(layout, sizes, name) for name in macros}
    inside = []
    for name, component in layout["components"].items():
        if not is_cell(component["master"], sizes):
            continue
        cell = box_of(layout, sizes, name)
        for macro, box in boxes.items():
            keep_out = [box[0] - halo_x + 0.01, box[1] - halo_y + 0.01, box[2] + halo_x - 0.01, box[3] + halo_y - 0.01]
            if overlaps(cell, keep_out):
                inside.append((name, macro))
                break
    report.check(not inside, "keep-out", f"{len(inside)} cells within {halo_x} um of a macro"
                 + (f", first {inside[0][0]} at {inside[0][1]}" if inside else ""))


def pin_side(report, layout, names, edge, what, span=None):
    wrong = []
    for name in names:
        place = layout["pins"][name]["place"]
        if place is None or edge_of(layout, place) != edge or (span and not span[0] <= place[0] <= span[1]):
            wrong.append(name)
    where = f"{edge} edge" + (f" between x {span[0]:.1f} and {span[1]:.1f}" if span else "")
    report.check(bool(names) and not wrong, "pins", f"{what}: {len(names) - len(wrong)} of {len(names)} on the {where}"
                 + (f", first miss {wrong[0]}" if wrong else ""))


def matching(layout, pattern):
    return sorted(name for name, pin in layout["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND") and re.match(pattern, name))


def check_slice_pins(report, layout, target):
    x1 = layout["die"][2]
    pin_side(report, layout, matching(layout, r"vrf_"), "N", "register file pins")
    pin_side(report, layout, matching(layout, r"(ctl_|sts_|clk$|rst_n$|scan_|test_mode$)"), "N",
             "control, status, clock and test pins", (x1 - target["control_reach"], x1))
    pin_side(report, layout, matching(layout, r"tcm_"), "S", "TCM pins")


def check_slice_macros(report, layout, sizes):
    core = layout["core"]
    macros = {name: c for name, c in layout["components"].items() if c["master"] in SRAM_MASTERS}
    index_buffer = [n for n, c in macros.items() if c["master"] == "fakeram_256x128"]
    store_buffer = [n for n, c in macros.items() if c["master"] == "fakeregfile_128x64" and "sdb" in n]
    load_buffer = [n for n, c in macros.items() if c["master"] == "fakeregfile_128x64" and "lrb" in n]
    report.check((len(index_buffer), len(store_buffer), len(load_buffer)) == (1, 2, 2), "macros",
                 f"{len(index_buffer)} IDX, {len(store_buffer)} SDB, {len(load_buffer)} LRB macros found, 1, 2 and 2 expected")
    for name in index_buffer:
        orient = macros[name]["place"][2]
        box = box_of(layout, sizes, name)
        report.check(PIN_EDGE.get(orient) == "E", "macros", f"{name} orientation {orient}, pins face {PIN_EDGE.get(orient)}, east expected")
        report.check(flush(box[0], core[0]), "macros", f"{name} west edge at {box[0]:.3f}, flush with the core at {core[0]:.3f}")
    for name in store_buffer:
        orient = macros[name]["place"][2]
        box = box_of(layout, sizes, name)
        report.check(PIN_EDGE.get(orient) == "W", "macros", f"{name} orientation {orient}, pins face {PIN_EDGE.get(orient)}, west expected")
        report.check(flush(box[2], core[2]), "macros", f"{name} east edge at {box[2]:.3f}, flush with the core at {core[2]:.3f}")
    sdb_west = min((box_of(layout, sizes, n)[0] for n in store_buffer), default=0.0)
    for name in load_buffer:
        orient = macros[name]["place"][2]
        box = box_of(layout, sizes, name)
        report.check(PIN_EDGE.get(orient) == "E", "macros", f"{name} orientation {orient}, pins face {PIN_EDGE.get(orient)}, east expected")
        gap = sdb_west - box[2]
        report.check(abs(gap - TARGETS["vlsq_slice"]["lrb_to_sdb"]) <= 2.0, "macros", f"{name} {gap:.1f} um from the SDB, about 35 expected")


def slice_spans(layout, sizes):
    spans = {}
    for name, component in layout["components"].items():
        if component["master"] == "vlsq_slice":
            box = box_of(layout, sizes, name)
            spans[name] = (box[0], box[2])
    return spans


def check_top_floorplan(report, layout, sizes, target):
    slices = {name: c for name, c in layout["components"].items() if c["master"] == "vlsq_slice"}
    for name, orient in target["slice_orient"].items():
        found = slices.get(name, {}).get("place")
        report.check(found is not None and found[2] == orient, "macros",
                     f"{name} orientation {found[2] if found else 'missing'}, {orient} expected")
    if len(slices) != 4:
        report.check(False, "channels", f"{len(slices)} slice instances, 4 expected")
        return
    boxes = {name: box_of(layout, sizes, name) for name in slices}
    for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        a, b = boxes[west], boxes[east]
        channel = [a[2], max(a[1], b[1]), b[0], min(a[3], b[3])]
        width = channel[2] - channel[0]
        report.check(0.0 < width <= target["channel"], "channels",
                     f"{west} to {east}: {width:.3f} um, at most {target['channel']:.0f}")
        crowded = [name for name, c in layout["components"].items()
                   if is_cell(c["master"], sizes) and overlaps(box_of(layout, sizes, name), channel)]
        report.check(not crowded, "channels", f"{west} to {east}: {len(crowded)} cells in the channel"
                     + (f", first {crowded[0]}" if crowded else ""))
        covered = any(kind == "hard" and b[0] <= channel[0] + 0.01 and b[2] >= channel[2] - 0.01
                      and b[1] <= channel[1] + 0.01 and b[3] >= channel[3] - 0.01 for kind, b in layout["blockages"])
        report.check(covered, "channels", f"{west} to {east}: hard placement blockage over the channel")

    tables = [n for n, c in layout["components"].items() if c["master"] == "fakeregfile_64x64"]
    report.check(len(tables) == 2, "macros", f"{len(tables)} descriptor table macros, 2 expected")
    if len(tables) == 2:
        middle = sum((box_of(layout, sizes, n)[0] + box_of(layout, sizes, n)[2]) / 2 for n in tables) / 2
        for name in tables:
            box = box_of(layout, sizes, name)
            orient = layout["components"][name]["place"][2]
            inward = "E" if (box[0] + box[2]) / 2 < middle else "W"
            report.check(PIN_EDGE.get(orient) == inward, "macros",
                         f"{name} orientation {orient}, pins face {PIN_EDGE.get(orient)}, {inward} expected")
            report.check(flush(box[1], layout["core"][1]), "macros", f"{name} on the core's south edge")

    spans = slice_spans(layout, sizes)
    centre = (spans["u_slice1"][1], spans["u_slice2"][0])
    pin_side(report, layout, matching(layout, r"(disp_|clk$|rst_n$|vrf_st_valid|vrf_st_ready|vrf_ld_valid|vrf_ld_ready|vrf_ld_vreg|vrf_ld_err)"),
             "N", "dispatch, handshake, clock and reset pins", centre)
    for index in range(4):
        span = spans[f"u_slice{index}"]
        pin_side(report, layout, matching(layout, rf"tcm{index}_"), "S", f"TCM port {index} pins", span)
        bits = [n for n in matching(layout, r"vrf_(st_data|ld_data|ld_be)\[")
                if int(re.search(r"\[(\d+)\]", n).group(1)) // (16 if "_be" in n else 128) == index]
        pin_side(report, layout, bits, "N", f"register file bits of slice {index}", span)
    pin_side(report, layout, matching(layout, r"(ring_in_|ring_clk$|ring_rst_n$|scan_|test_mode$)"), "W", "ring input and test pins")
    pin_side(report, layout, matching(layout, r"ring_out_"), "E", "ring output pins")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def trace_chains(layout, count):
    loads = defaultdict(list)
    outputs = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            loads[net].append((owner, pin))
            if owner != "PIN":
                outputs.setdefault((owner, pin), net)
    masters = {name: c["master"] for name, c in layout["components"].items()}
    through = {"A": "Y"}

    def next_stops(net, depth=0):
        stops = []
        for owner, pin in loads.get(net, []):
            master = masters.get(owner, "")
            if owner == "PIN" and pin.startswith("scan_out"):
                stops.append(("PIN", pin))
            elif master.startswith("SDF") and pin == "SI":
                stops.append((owner, pin))
            elif depth < 64 and re.match(r"(BUF|INV|CKINV|HB)", master) and pin in through:
                stops.extend(next_stops(outputs.get((owner, through[pin])), depth + 1))
        return stops

    port_net = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin] = net
    chains = {}
    for index in range(count):
        port = f"scan_in[{index}]"
        flops = []
        stops = next_stops(port_net.get(port))
        while len(stops) == 1 and stops[0][0] != "PIN" and len(flops) < 100000:
            flops.append(stops[0][0])
            stops = next_stops(outputs.get((stops[0][0], "QN")))
        ended = stops == [("PIN", f"scan_out[{index}]")]
        chains[index] = (flops, ended)
    return chains


def check_chains(report, layout, target, chain_file):
    count = target["chains"]
    chains = trace_chains(layout, count)
    broken = [index for index, (_, ended) in chains.items() if not ended]
    report.check(not broken, "scan", f"{count - len(broken)} of {count} chains run from scan_in to scan_out"
                 + (f", first broken chain {broken[0]}" if broken else ""))
    lengths = [len(flops) for flops, _ in chains.values()]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report.check(max(lengths) > 0 and spread <= CHAIN_SPREAD, "scan",
                 f"chain lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}%, at most {100 * CHAIN_SPREAD:.0f}%")
    if chain_file is None:
        report.check(False, "scan", "no chain definition file given")
        return
    try:
        lines = open(chain_file).read().splitlines()
    except OSError as error:
        report.check(False, "scan", f"chain definitions unreadable: {error}")
        return
    written = defaultdict(list)
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        chain, _, instance = line.split(None, 2)
        written[int(chain)].append(instance)
    report.check(bool(lines) and "written by" in lines[0], "scan", "chain definitions name their generator")
    same = all(len(written[index]) == len(chains[index][0]) for index in range(count)) and len(written) == count
    report.check(same, "scan", f"chain definitions list {len(written)} chains of the layout's lengths")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        die("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef"))) + arguments.lef
    sizes = read_lef_sizes(lefs)
    layout = read_def(arguments.def_file)
    settings = read_config(arguments.config)
    target = TARGETS[arguments.level]

    missing = sorted({c["master"] for c in layout["components"].values() if c["master"] not in sizes})
    if missing:
        die(f"no LEF size for {', '.join(missing[:5])}")

    report = Report()
    check_outline(report, layout, settings)
    placed = check_placed(report, layout)
    check_layers(report, layout, settings, target)
    if placed:
        check_keepouts(report, layout, sizes, settings)
        if arguments.level == "vlsq_slice":
            check_utilization(report, layout, sizes, target)
            check_slice_macros(report, layout, sizes)
            check_slice_pins(report, layout, target)
        else:
            check_top_floorplan(report, layout, sizes, target)
    check_chains(report, layout, target, arguments.chains)

    print(f"{report.failures} failed" if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
