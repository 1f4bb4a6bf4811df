#!/usr/bin/env python3
# =============================================================================
# bist_map.py : BIST index map from the RTL and the layouts
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from rst_tables import heading, prose, table

# Hardened levels, outermost first. A name inside a level joins its
# instances with dots, and a level boundary adds a slash, as in the layout.
LEVELS = ("coronet_vlsq", "vlsq_slice")
LEVEL_WORDS = {"coronet_vlsq": "top", "vlsq_slice": "slice"}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
KEYWORDS = {"if", "else", "for", "case", "begin", "end", "return", "assign", "always_ff", "always_comb",
            "localparam", "parameter", "logic", "wire", "input", "output", "module", "endmodule"}


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# RTL reading
# -----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def literal_value(text):
    text = text.strip().replace("_", "")
    match = re.fullmatch(r"(\d*)'([bdh])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {"b": 2, "d": 10, "h": 16}[match.group(2)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise Failure(f"cannot read the number {text!r}")


def constant_expression(text, parameters):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(parameters[match.group(0)])
                        if match.group(0) in parameters else match.group(0), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise Failure(f"cannot evaluate {text!r}")
    return int(eval(expression))


def balanced(text, start):
    """Index just past the bracket that closes the one at start."""
    pairs = {"(": ")", "{": "}", "[": "]"}
    stack = []
    for index in range(start, len(text)):
        character = text[index]
        if character in pairs:
            stack.append(pairs[character])
        elif stack and character == stack[-1]:
            stack.pop()
            if not stack:
                return index + 1
    raise Failure("unbalanced brackets")


def split_top_level(text, separator=","):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "({[":
            depth += 1
        elif character in ")}]":
            depth -= 1
        if character == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current.strip())
    return parts


class Module:
    def __init__(self, name, text, parameters, known):
        self.name = name
        self.parameters = dict(parameters)
        for match in re.finditer(r"(?:localparam|parameter)\s+(?:int|logic\s*(?:\[[^\]]*\])?)?\s*(\w+)\s*=\s*([^;,)]+)",
                                 text):
            try:
                self.parameters[match.group(1)] = literal_value(match.group(2))
            except Failure:
                pass

        # Declarations: name -> list of (msb, lsb), outermost first
        self.dimensions = {}
        self.directions = {}
        declaration = re.compile(r"(?:^|[(,;])\s*(input|output|inout)?\s*(?:logic|wire|reg)\s*"
                                 r"((?:\[[^\]]+\]\s*)*)([\w\s,]+?)\s*(?=[;,)=])", re.M)
        for match in declaration.finditer(text):
            ranges = re.findall(r"\[([^\]]+)\]", match.group(2))
            for signal in match.group(3).split(","):
                signal = signal.strip()
                if re.fullmatch(r"[A-Za-z_]\w*", signal) and signal not in KEYWORDS:
                    self.dimensions.setdefault(signal, ranges)
                    if match.group(1):
                        self.directions[signal] = match.group(1)

        # One statement a line: assignments with a plain name on the left
        self.drivers = {}
        for match in re.finditer(r"^\s*(?:assign\s+)?([A-Za-z_]\w*)\s*(<=|=)\s*([^;]+);", text, re.M):
            target, value = match.group(1), match.group(3).strip()
            if target in KEYWORDS or re.fullmatch(r"'[01xz]|\d*'[bdh][0-9a-fA-F_xz]+|\d+", value):
                continue
            self.drivers.setdefault(target, [])
            if value not in self.drivers[target]:
                self.drivers[target].append(value)

        # Case arms that set a read value from a named register address
        self.arms = [(match.group(1), match.group(2), match.group(3).strip())
                     for match in re.finditer(r"^\s*([A-Z_]\w*)\s*:\s*(\w+)\s*=\s*([^;]+);", text, re.M)]

        # Instances of known modules and of macros
        self.instances = []
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+([A-Za-z_]\w*)\s*\(", text, re.M):
            kind, instance = match.group(1), match.group(2)
            if kind not in known and not kind.startswith("fake"):
                continue
            body = text[match.end() - 1:balanced(text, match.end() - 1)][1:-1]
            connections = {}
            for item in split_top_level(body):
                port = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item, re.S)
                if port:
                    connections[port.group(1)] = port.group(2).strip()
            self.instances.append((kind, instance, connections))
        self.macros = [(kind, instance) for kind, instance, _ in self.instances if kind.startswith("fake")]

    def ranges(self, signal):
        return [tuple(constant_expression(side, self.parameters) for side in bounds.split(":"))
                for bounds in self.dimensions[signal]]

    def width(self, signal):
        size = 1
        for msb, lsb in self.ranges(signal):
            size *= abs(msb - lsb) + 1
        return size

    def bits(self, expression):
        """Bits of an expression, least significant first: (signal, bit) or None for a constant."""
        expression = expression.strip()
        if expression.startswith("(") and balanced(expression, 0) == len(expression):
            return self.bits(expression[1:-1])
        if expression.startswith("{") and balanced(expression, 0) == len(expression):
            inner = expression[1:-1].strip()
            repeat = re.fullmatch(r"(\w+)\s*(\{.*\})", inner, re.S)
            if repeat:
                return self.bits(repeat.group(2)) * constant_expression(repeat.group(1), self.parameters)
            result = []
            for part in reversed(split_top_level(inner)):
                result += self.bits(part)
            return result
        sized = re.fullmatch(r"(\d+)'[bdh][0-9a-fA-F_xz]+", expression)
        if sized:
            return [None] * int(sized.group(1))
        match = re.fullmatch(r"([A-Za-z_]\w*)\s*(?:\[([^\]]+)\])?", expression)
        if not match or match.group(1) not in self.dimensions:
            raise Failure(f"{self.name}: cannot follow {expression!r}")
        signal, select = match.group(1), match.group(2)
        ranges = self.ranges(signal)
        every = [(signal, bit) for bit in range(self.width(signal))]
        if select is None:
            return every
        inner = self.width(signal) // (abs(ranges[0][0] - ranges[0][1]) + 1) if ranges else 1
        low = min(ranges[0]) if ranges else 0
        if ":" in select:
            high, bottom = (constant_expression(side, self.parameters) for side in select.split(":"))
            return every[(bottom - low) * inner:(high - low + 1) * inner]
        index = constant_expression(select, self.parameters)
        return every[(index - low) * inner:(index - low + 1) * inner]


def read_rtl(folder):
    files = sorted(Path(folder).glob("*/*.sv"))
    files = [path for path in files if path.parent.name != "models"]
    if not files:
        raise Failure(f"no RTL under {folder}")
    texts = {path: strip_comments(path.read_text()) for path in files}
    parameters = {}
    for text in texts.values():
        for package in re.finditer(r"package\s+\w+\s*;(.*?)endpackage", text, re.S):
            for match in re.finditer(r"localparam\s+(?:int|logic\s*(?:\[[^\]]*\])?)\s*(\w+)\s*=\s*([^;]+);",
                                     package.group(1)):
                try:
                    parameters[match.group(1)] = literal_value(match.group(2))
                except Failure:
                    try:
                        parameters[match.group(1)] = constant_expression(match.group(2), parameters)
                    except Failure:
                        pass
    sources = {}
    for text in texts.values():
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            sources[match.group(1)] = match.group(2)
    return {name: Module(name, text, parameters, set(sources)) for name, text in sources.items()}


# -----------------------------------------------------------------------------
# Tracing a fail flag to its macro
# -----------------------------------------------------------------------------

def trace(modules, stack, signal, bit, seen=0):
    """Follows one bit back to the collar whose flag drives it. The stack holds (module, instance) pairs."""
    if seen > 64:
        raise Failure(f"{signal}[{bit}] does not reach a collar")
    module = modules[stack[-1][0]]

    # A wrapper holds one macro, and its fail flag belongs to that macro
    if module.macros:
        if len(module.macros) != 1:
            raise Failure(f"{module.name} holds {len(module.macros)} macros")
        return stack, module.macros[0]

    drivers = module.drivers.get(signal, [])
    if len(drivers) > 1:
        raise Failure(f"{module.name}.{signal} has {len(drivers)} drivers: {drivers}")
    if drivers:
        source = module.bits(drivers[0])[bit]
        if source is None:
            raise Failure(f"{module.name}.{signal}[{bit}] is a constant")
        return trace(modules, stack, *source, seen + 1)

    for kind, instance, connections in module.instances:
        child = modules.get(kind)
        if child is None:
            continue
        for port, expression in connections.items():
            if child.directions.get(port) != "output" or not re.search(rf"\b{signal}\b", expression):
                continue
            found = module.bits(expression)
            if (signal, bit) in found:
                return trace(modules, stack + [(kind, instance)], port, found.index((signal, bit)), seen + 1)

    if module.directions.get(signal) == "input" and len(stack) > 1:
        parent = modules[stack[-2][0]]
        connections = next(connections for kind, instance, connections in parent.instances
                           if instance == stack[-1][1])
        if signal not in connections:
            raise Failure(f"{parent.name}.{stack[-1][1]} leaves {signal} open")
        source = parent.bits(connections[signal])[bit]
        if source is None:
            raise Failure(f"{parent.name}.{stack[-1][1]}.{signal}[{bit}] is tied")
        return trace(modules, stack[:-1], *source, seen + 1)

    raise Failure(f"{module.name}.{signal}[{bit}] has no driver that can be followed")


def index_map(modules, top):
    """Every BIST_FAIL register bit with the macro that it reports."""
    if top not in modules:
        raise Failure(f"no module {top} in the RTL")
    parameters = modules[top].parameters
    node = None
    for kind, instance, _ in modules[top].instances:
        if kind in modules and any(label.startswith("REG_BIST_FAIL") for label, _, _ in modules[kind].arms):
            node = (kind, instance)
    if node is None:
        raise Failure(f"no instance in {top} reads out REG_BIST_FAIL registers")
    arms = [(label, value) for label, _, value in modules[node[0]].arms if label.startswith("REG_BIST_FAIL")]
    first = min(parameters[label] for label, _ in arms)

    entries = []
    for label, value in sorted(arms, key=lambda arm: parameters[arm[0]]):
        address = parameters[label]
        for bit, source in enumerate(modules[node[0]].bits(value)):
            if source is None:
                continue
            stack, (macro, macro_instance) = trace(modules, [(top, ""), node], *source)
            entries.append({
                "index": 8 * (address - first) + bit,
                "register": label[len("REG_"):],
                "address": address,
                "bit": bit,
                "stack": stack,
                "macro": macro,
                "macro_instance": macro_instance,
            })
    indices = [entry["index"] for entry in entries]
    if sorted(indices) != list(range(len(indices))):
        raise Failure(f"the fail bits are not numbered 0 to {len(indices) - 1}: {indices}")
    if len(indices) != parameters.get("MACROS", len(indices)):
        raise Failure(f"{len(indices)} fail bits are read out for {parameters['MACROS']} macros")
    return sorted(entries, key=lambda entry: entry["index"])


def names(entry):
    """The macro's flat name at its own level, its level, the slice instance and its RTL path."""
    stack = entry["stack"]
    instances = [instance for _, instance in stack[1:]] + [entry["macro_instance"]]
    boundaries = [position for position, (module, _) in enumerate(stack) if module in LEVELS]
    level = stack[boundaries[-1]][0]
    local = ".".join(instance for _, instance in stack[boundaries[-1] + 1:]) + "." + entry["macro_instance"]
    holder = stack[boundaries[-1]][1] if boundaries[-1] > 0 else ""
    flat = f"{holder}/{local}" if holder else local
    return local, level, holder, flat, ".".join(instances)


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if not units or not area or start < 0 or end < 0:
        raise Failure(f"{path} is not a placed DEF")
    scale = float(units.group(1))
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", text[start:end], re.M):
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
        if place:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale,
                                place.group(3))
    width = (int(area.group(3)) - int(area.group(1))) / scale
    return components, width


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", Path(path).read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placements(entries, layouts, sizes):
    rows = []
    for entry in entries:
        local, level, holder, flat, rtl_path = names(entry)
        components, _ = layouts[level]
        if local not in components:
            raise Failure(f"{local} is not placed in the {level} layout")
        master, x, y, orientation = components[local]
        if master != entry["macro"]:
            raise Failure(f"{local} is a {master} in the {level} layout, a {entry['macro']} in the RTL")
        row = dict(entry, local=local, level=level, holder=holder, flat=flat, rtl_path=rtl_path,
                   x=x, y=y, orientation=ORIENTATIONS.get(orientation, orientation))
        row["top_x"], row["top_y"] = x, y
        if holder:
            parent_components, _ = layouts[LEVELS[0]]
            if holder not in parent_components:
                raise Failure(f"{holder} is not placed in the {LEVELS[0]} layout")
            _, holder_x, holder_y, holder_orientation = parent_components[holder]
            _, level_width = layouts[level]
            if entry["macro"] not in sizes:
                raise Failure(f"no LEF size for {entry['macro']}")
            row["holder_place"] = (holder_x, holder_y, ORIENTATIONS.get(holder_orientation, holder_orientation))
            if holder_orientation == "N":
                row["top_x"] = holder_x + x
            elif holder_orientation == "FN":
                row["top_x"] = holder_x + level_width - x - sizes[entry["macro"]][0]
            else:
                raise Failure(f"{holder} is placed {holder_orientation}, which the map does not unfold")
            row["top_y"] = holder_y + y
        rows.append(row)
    return rows


# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------

def bench_runs(design):
    """Defect runs of the bench: (plusargs, paths named)."""
    runs = []
    for plusargs in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        paths = re.findall(r"\+sram_(?:defect|bridge)=(\S+)", plusargs)
        if paths:
            runs.append((plusargs, paths))
    return runs


def document(rows, arguments, defect_runs):
    title = "Coronet-VLSQ BIST Index Map"
    lines = [".. Generated by scripts/bist_map.py (make doc-tables) from the RTL and the placed layouts.",
             "   Edit the script, not this file.", "", "=" * len(title), title, "=" * len(title), ""]

    lines += heading("1 Design")
    lines += prose(
        "One BIST controller at the top, ``u_mbist_ctrl``, tests all 22 SRAM macros in parallel through "
        "their collars. Each collar keeps a sticky fail flag. The five flags of a slice reach the top on "
        "``sts_bist_fail`` and are registered there, the controller captures all 22 flags when the test "
        "ends, and the ring node returns them in three registers. Macro ``m`` is reported as bit "
        "``m mod 8`` of register ``0x04 + m / 8`` (``BIST_FAIL0`` to ``BIST_FAIL2``), and a set bit means "
        "that the macro failed.")

    lines += heading("2 Starting BIST and reading the results")
    lines += table(
        "BIST is started and read over the register ring, with the frames of section 6 of the Interface "
        "Specification. The registers involved are listed below.",
        ["Address", "Register", "Bits used"],
        [["0x01", "``CONTROL``", "Bit 0 ``BIST_START``, write 1 to start"],
         ["0x02", "``STATUS``", "Bit 0 ``BIST_BUSY``, bit 1 ``BIST_DONE``, bit 2 ``BIST_REFUSED``"],
         ["0x04", "``BIST_FAIL0``", "Fail bits of macros 0 to 7"],
         ["0x05", "``BIST_FAIL1``", "Fail bits of macros 8 to 15"],
         ["0x06", "``BIST_FAIL2``", "Fail bits of macros 16 to 21 on bits 0 to 5"]])
    lines += ["A test is run as follows:", ""]
    steps = [
        "Write 1 to ``CONTROL`` bit 0. The write clears ``BIST_DONE``, ``BIST_REFUSED`` and every fail "
        "bit, and sets ``BIST_BUSY``.",
        "Keep ``vrf_ld_ready`` high until the queued loads have left, because the test waits until the "
        "block is idle before it selects the collars (Interface Specification, section 7).",
        "Read ``STATUS`` until ``BIST_BUSY`` is 0 and ``BIST_DONE`` is 1. On an idle block ``BIST_BUSY`` "
        "clears 438 to 440 ``ring_clk`` cycles (5,203 to 5,227 ``clk`` cycles) after the data byte of the "
        "start has entered the node, 5,120 ``clk`` cycles of them for March C- (10 operations on each of "
        "256 rows for each of two backgrounds).",
        "If ``BIST_REFUSED`` is 1, the start was refused or a core reset aborted the test, and the fail "
        "bits hold no result.",
        "Otherwise read ``BIST_FAIL0`` to ``BIST_FAIL2``. A macro whose bit is 0 passed.",
    ]
    for number, step in enumerate(steps, 1):
        lines += prose(step, f"{number}. ")[:-1]
    lines += [""]
    lines += prose("The results are held in ring-domain registers, so a core reset alone leaves them readable.")

    lines += heading("3 Index map")
    body = []
    for row in rows:
        holder = "-"
        if row["holder"]:
            holder_x, holder_y, holder_orientation = row["holder_place"]
            holder = f"{holder_x:.3f}, {holder_y:.3f} {holder_orientation}"
        body.append([str(row["index"]), f"``{row['register']}`` {row['bit']}", f"``{row['flat']}``", row["macro"],
                     LEVEL_WORDS[row["level"]], f"{row['x']:.3f}, {row['y']:.3f}", row["orientation"], holder,
                     f"{row['top_x']:.3f}, {row['top_y']:.3f}"])
    lines += table(
        "The 22 macros are listed below by index. Positions are the lower left corner of the placed "
        "macro, at its own level and in the die of the block, with the orientation at its level.",
        ["Index", "Register, bit", "Instance", "Macro", "Level", "At its level (um)", "Orient",
         "Slice at the top (um)", "At the top (um)"], body)
    lines += prose(
        "A slice macro is named at the top by the slice instance, a slash and its name in the slice "
        "layout. The RTL, the bench and the SRAM models' defect options use the same path with a dot in "
        "place of the slash (for example ``u_slice1.u_lrb.u_ram_high.u_macro``).")

    lines += heading("4 Sources and checks")
    lines += prose(
        "The map is generated by ``scripts/bist_map.py`` (``make doc-tables``). The index of each macro "
        "is traced in the RTL from the ring node's read-out of the ``BIST_FAIL`` registers, through the "
        "controller's capture of the flags and the slices' ``sts_bist_fail``, to the collar of each "
        f"wrapper. The positions are read from the placed layouts of run {arguments.top_run} for the "
        f"top and of {arguments.slice_run} for the slice. The script stops if a traced macro is missing "
        "from the layout or has another master there.")
    lines += table(
        "The testbench's BIST defect runs, each of which must read exactly these indices, are listed below.",
        ["Bench run", "Macros made defective", "Indices"],
        [[f"``{plusargs}``", ", ".join(f"``{path}``" for path in paths),
          ", ".join(str(next(row["index"] for row in rows if row["rtl_path"] == path)) for path in paths)]
         for plusargs, paths in defect_runs])
    lines += prose(
        "``make doc-tables-check`` holds the map against these runs. It reads the index that the bench "
        "expects for each named macro from the bench's own map, and the simulation logs of ``make xsim``, "
        "in which the SRAM models name the instance they spoiled and each run must end in ``BENCH PASS``.")
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Check against the bench
# -----------------------------------------------------------------------------

def bench_index(bench):
    """The bench's own index map, read from its defect_index function."""
    text = strip_comments(Path(bench).read_text())
    function = re.search(r"function\s+automatic\s+int\s+defect_index\b(.*?)endfunction", text, re.S)
    if not function:
        raise Failure(f"{bench}: no defect_index function")
    body = function.group(1)
    fixed = {path: int(value) for path, value in
             re.findall(r'if\s*\(\s*path\s*==\s*"([^"]+)"\s*\)\s*return\s+(\d+)\s*;', body)}
    listed = re.search(r"names\s*\[\s*\d+\s*\]\s*=\s*'\{([^}]*)\}", body)
    formula = re.search(r"return\s+(\d+)\s*\+\s*(\d+)\s*\*\s*s\s*\+\s*m\s*;", body)
    pattern = re.search(r'\$sformatf\(\s*"([^"]+)"\s*,\s*s\s*,\s*names\[m\]\s*\)', body)
    slices = re.search(r"for\s*\(\s*int\s+s\s*=\s*0\s*;\s*s\s*<\s*(\d+)", body)
    if not (fixed and listed and formula and pattern and slices):
        raise Failure(f"{bench}: the defect_index function is not in the form this check reads")
    macros = re.findall(r'"([^"]+)"', listed.group(1))
    result = dict(fixed)
    for slice_number in range(int(slices.group(1))):
        for position, macro in enumerate(macros):
            path = pattern.group(1).replace("%0d", str(slice_number), 1).replace("%s", macro, 1)
            result[path] = int(formula.group(1)) + int(formula.group(2)) * slice_number + position
    return result


SPOILED = re.compile(r"^\S*?\bdut\.(\S+): (?:bit \d+ of row \d+ stuck at [01]|bits \d+ and \d+ of row \d+ bridged)\s*$",
                     re.M)


def check(arguments):
    modules = read_rtl(arguments.rtl)
    entries = index_map(modules, arguments.top)
    by_path = {names(entry)[4]: entry for entry in entries}
    expected = bench_index(arguments.bench)
    failures = []

    # Every macro of the map in the bench's map, at the same index
    for path, entry in by_path.items():
        if path not in expected:
            failures.append(f"{path} (index {entry['index']}) is not in the bench's map")
        elif expected[path] != entry["index"]:
            failures.append(f"{path}: the RTL reports it as index {entry['index']}, the bench expects "
                            f"{expected[path]}")
    for path in sorted(set(expected) - set(by_path)):
        failures.append(f"the bench's map names {path}, which the RTL does not report")

    # The defect runs and their logs
    runs = bench_runs(arguments.design)
    if not runs:
        failures.append(f"{arguments.design} lists no BIST defect run")
    listed = []
    if arguments.runs:
        runs_file = Path(arguments.runs)
        if not runs_file.exists():
            failures.append(f"{runs_file} is missing: run make xsim first")
        else:
            listed = [line.strip() for line in runs_file.read_text().splitlines() if line.strip()]
    for plusargs, paths in runs:
        indices = []
        for path in paths:
            entry = by_path.get(path)
            if entry is None:
                failures.append(f"run '{plusargs}': {path} is not a macro of the map")
                continue
            indices.append(f"{path} index {entry['index']} ({entry['register']} bit {entry['bit']})")
        print(f"run '{plusargs}': {', '.join(indices)}")
        if not arguments.runs:
            continue
        if plusargs not in listed:
            failures.append(f"run '{plusargs}' is not among the simulated runs of {arguments.runs}")
            continue
        log = Path(arguments.runs).parent / f"run{listed.index(plusargs) + 1}.log"
        if not log.exists():
            failures.append(f"run '{plusargs}': {log} is missing")
            continue
        text = log.read_text(errors="replace")
        spoiled = sorted(SPOILED.findall(text))
        if spoiled != sorted(paths):
            failures.append(f"run '{plusargs}': the models spoiled {spoiled or 'nothing'}, the run names {paths}")
        last = text.strip().splitlines()[-1] if text.strip() else ""
        if last != "BENCH PASS":
            failures.append(f"run '{plusargs}': {log} ends with '{last}', not BENCH PASS")
        else:
            print(f"  {log}: models spoiled {', '.join(spoiled)}; BENCH PASS")

    # The committed document against a fresh one
    if arguments.doc:
        fresh = build_document(arguments, entries)
        if Path(arguments.doc).read_text() != fresh:
            failures.append(f"{arguments.doc} differs from the map generated now: run make doc-tables")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS 22 macros, {len(runs)} defect runs agree with the bench")
    return 0


def build_document(arguments, entries):
    layouts = {"coronet_vlsq": read_def(arguments.top_def), "vlsq_slice": read_def(arguments.slice_def)}
    rows = placements(entries, layouts, read_lef_sizes(arguments.lef))
    return document(rows, arguments, bench_runs(arguments.design))


def write(arguments):
    entries = index_map(read_rtl(arguments.rtl), arguments.top)
    text = build_document(arguments, entries)
    Path(arguments.out).write_text(text)
    print(f"bist_map: {len(entries)} macros written to {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="BIST index map of the block")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, run in (("write", write), ("check", check)):
        command = commands.add_parser(name)
        command.add_argument("--rtl", default="rtl")
        command.add_argument("--top", default="coronet_vlsq")
        command.add_argument("--design", default="design.json")
        command.add_argument("--top-def", required=(name == "write"))
        command.add_argument("--slice-def", required=(name == "write"))
        command.add_argument("--lef", action="append", default=[], help="LEF of a macro, for its size")
        command.add_argument("--top-run", default="", help="the run that made the top's layout, for the text")
        command.add_argument("--slice-run", default="", help="the run that made the slice's layout, for the text")
        command.set_defaults(run=run)
    commands.choices["write"].add_argument("--out", required=True)
    commands.choices["check"].add_argument("--bench", default="tb/coronet_vlsq_tb.sv")
    commands.choices["check"].add_argument("--runs", help="runs.txt of the bench simulation, logs beside it")
    commands.choices["check"].add_argument("--doc", help="committed map, compared with a fresh one")
    arguments = parser.parse_args()
    try:
        sys.exit(arguments.run(arguments))
    except (Failure, OSError, KeyError) as error:
        print(f"FAIL bist_map: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
