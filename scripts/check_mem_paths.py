#!/usr/bin/env python3
# ==============================================================================
# check_mem_paths.py : collar muxes and read capture at SRAM pins
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Design facts
# ------------------------------------------------------------------------------

EXPECTED_MACROS = {
    "vlsq_slice":   {"fakeram_256x128": 1, "fakeregfile_128x64": 4},
    "coronet_vlsq": {"fakeregfile_64x64": 2},
}
MACRO_CELLS = {cell for counts in EXPECTED_MACROS.values() for cell in counts}

INPUT_LIMIT = 1
OUTPUT_LIMIT = 0

# Test sources
TEST_PORTS = re.compile(r"(test_mode|scan_en|scan_in|ctl_bist_\w+)$")
REQUIRED_TEST_PORTS = ("test_mode", "scan_en")
COLLAR_TEST_REGISTERS = {
    "select_q", "clear_q", "write_q", "read_q", "row_q", "pattern_data_q",
    "expect_valid_1", "expect_valid_2", "expect_data_1", "expect_data_2", "fail_q",
}
COLLAR_CAPTURE_REGISTERS = {"rdata_q"}
BIST_REGISTERS = re.compile(r"(u_mbist_ctrl\.|u_ctl_rx\.bist_)")

# The kit's scan flops have no test_cell group, so their scan pins go by name
SCAN_PINS = {"SE", "SI"}

NO_PATH = -1


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/|[{}]"
    r"|\b(cell|pin|bus|type|ff|latch|statetable|memory|test_cell)\s*\(([^)]*)\)"
    r"|\b(direction|function|clock|next_state|bus_type|bit_from|bit_to"
    r"|clock_gating_integrated_cell)\s*:\s*(\"[^\"]*\"|[^;\s]+)",
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.bus_types = {}
        self.next_states = []
        self.sequential = ""
        self.memory = False
        self.kind = None
        self.data_pins = set()
        self.bits = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(path, cells, types):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    stack = []
    pending = ("", "")
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*"):
            continue
        if token == "{":
            group, name = pending
            pending = ("", "")
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                if name in cells:
                    cell = None
                else:
                    cell = cells[name] = Cell(name)
            elif cell is None or any(frame[0] == "test_cell" for frame in stack):
                continue
            elif group in ("ff", "latch", "statetable") and not cell.sequential:
                cell.sequential = group
            elif group == "memory":
                cell.memory = True
            continue
        if token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            if stack.pop()[0] == "cell" and len(stack) == 1:
                cell = None
            continue
        if match.group(1):
            pending = (match.group(1), match.group(2).strip().strip('"'))
            continue

        attribute, value = match.group(3), match.group(4).strip('"').strip()
        if not stack:
            continue
        group, name = stack[-1]
        if group == "type" and attribute in ("bit_from", "bit_to"):
            types.setdefault(name, {})[attribute] = int(value)
            continue
        if cell is None or any(frame[0] == "test_cell" for frame in stack):
            continue
        if group in ("pin", "bus") and stack[-2][0] == "cell":
            if attribute == "direction":
                cell.directions[name] = value
            elif attribute == "function" and value:
                cell.functions[name] = value
            elif attribute == "clock" and value == "true":
                cell.clocks.add(name)
            elif attribute == "bus_type":
                cell.bus_types[name] = value
        elif group in ("ff", "latch") and attribute == "next_state":
            cell.next_states.append(value)
        elif group == "cell" and attribute == "clock_gating_integrated_cell":
            cell.sequential = "clock gate"
    if stack:
        raise CheckError(f"{path}: unbalanced braces")


def strip_parentheses(expression):
    expression = expression.replace(" ", "")
    while expression.startswith("(") and expression.endswith(")"):
        depth = 0
        for index, char in enumerate(expression):
            depth += {"(": 1, ")": -1}.get(char, 0)
            if depth == 0 and index < len(expression) - 1:
                return expression
        expression = expression[1:-1]
    return expression


def classify(cell, types):
    inputs = cell.inputs()
    outputs = cell.outputs()
    for pin in inputs + outputs:
        if pin in cell.bus_types:
            bus_type = types.get(cell.bus_types[pin])
            if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                raise CheckError(f"cell {cell.name}: bus {pin} has no known range")
            cell.bits[pin] = (bus_type["bit_from"], bus_type["bit_to"])

    if cell.memory or cell.name in MACRO_CELLS:
        cell.kind = "macro"
    elif cell.sequential == "ff":
        cell.kind = "flop"
        names = set()
        for expression in cell.next_states:
            names.update(re.findall(r"[A-Za-z_]\w*", expression))
        cell.data_pins = (names & set(inputs)) - SCAN_PINS - cell.clocks
        if not cell.data_pins:
            raise CheckError(f"cell {cell.name}: flop with no data pin")
    elif cell.sequential:
        cell.kind = "latch"
    elif not inputs and not outputs:
        cell.kind = "physical"
    elif not inputs and all(strip_parentheses(cell.functions.get(pin, "")) in ("0", "1") for pin in outputs):
        cell.kind = "constant"
    elif outputs and all(pin in cell.functions for pin in outputs):
        function = strip_parentheses(cell.functions[outputs[0]]) if len(outputs) == 1 else None
        if len(inputs) == 1 and function == inputs[0]:
            cell.kind = "buffer"
        elif len(inputs) == 1 and function in ("!" + inputs[0], inputs[0] + "'", "!(" + inputs[0] + ")"):
            cell.kind = "inverter"
        else:
            cell.kind = "logic"
    else:
        cell.kind = "unknown"


def read_library(directory, corner):
    paths = sorted(glob.glob(os.path.join(directory, "*.lib")) + glob.glob(os.path.join(directory, "*.lib.gz")))
    other_corners = [name for name in ("TT", "SS", "FF") if name != corner]
    paths = [path for path in paths
             if not any(f"_{name}_" in os.path.basename(path) for name in other_corners)]
    if not paths:
        raise CheckError(f"no Liberty file in {directory}")
    cells = {}
    types = {}
    for path in paths:
        read_liberty(path, cells, types)
    return cells, types, len(paths)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)",
    re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def net_name(token):
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"constant {token} holds unknown bits")
    number = int(digits, base)
    width = int(size) if size else 32
    return ["'" + str((number >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.tokens = [match.group(1) for match in VERILOG_TOKEN.finditer(text) if match.group(1)]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.path}: expected {expected or 'more'} at token {self.position}, found {token}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"{self.path}: expected a number, found {token}")
        return int(token)

    def range(self):
        self.take("[")
        left = self.number()
        self.take(":")
        right = self.number()
        self.take("]")
        return left, right

    def expression(self, netlist):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(netlist)
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{self.path}: unparsed concatenation near {separator}")
        if "'" in token:
            return constant_bits(token)
        if not (token.startswith("\\") or SIMPLE_NAME.match(token)):
            raise CheckError(f"{self.path}: unparsed expression at {token}")
        name = net_name(token)
        if self.peek() == "[":
            self.take("[")
            left = self.number()
            if self.peek() == ":":
                self.take(":")
                right = self.number()
                self.take("]")
                return [f"{name}[{bit}]" for bit in span(left, right)]
            self.take("]")
            return [f"{name}[{left}]"]
        if name in netlist.ranges:
            return [f"{name}[{bit}]" for bit in span(*netlist.ranges[name])]
        return [name]

    def declaration(self, netlist, kind):
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = net_name(self.take())
            if bounds:
                netlist.ranges[name] = bounds
            if kind != "wire":
                netlist.ports[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"{self.path}: unparsed declaration near {separator}")

    def instance(self, netlist, cell):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on an instance of {cell}")
        name = self.take().lstrip("\\")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(netlist)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances.append((name, cell, pins))

    def netlist(self):
        netlist = Netlist(self.path)
        self.take("module")
        netlist.module = net_name(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(netlist, token)
            elif token == "assign":
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                netlist.aliases += list(zip(left, right))
            elif token.startswith("\\") or SIMPLE_NAME.match(token):
                self.instance(netlist, token)
            else:
                raise CheckError(f"{self.path}: unparsed statement at {token}")
        if self.peek() is not None:
            raise CheckError(f"{self.path}: more than one module")
        return netlist


def span(left, right):
    step = -1 if left >= right else 1
    return list(range(left, right + step, step))


def read_netlist(path):
    return Parser(path).netlist()


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

def root(parents, net):
    while parents.get(net, net) != net:
        parents[net] = parents.get(parents[net], parents[net])
        net = parents[net]
    return net


class Design:
    def __init__(self, netlist, cells, types, blocks):
        self.netlist = netlist
        self.level = netlist.module
        self.cells = cells
        self.blocks = blocks
        self.by_instance = defaultdict(list)
        self.kinds = {}
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.input_ports = set()

        parents = {}
        for left, right in netlist.aliases:
            parents[root(parents, left)] = root(parents, right)

        unknown = {}
        for name, master, connections in netlist.instances:
            if master in blocks:
                kind, directions, widths = "block", blocks[master].ports, blocks[master].ranges
            elif master in cells:
                cell = cells[master]
                if cell.kind is None:
                    classify(cell, types)
                kind, directions, widths = cell.kind, cell.directions, cell.bits
            else:
                unknown.setdefault(master, name)
                continue
            if kind == "unknown":
                unknown.setdefault(master, name)
                continue
            self.kinds[name] = kind
            self.masters[name] = master
            for pin, bits in connections.items():
                if pin not in directions:
                    raise CheckError(f"{self.level}: instance {name} connects {pin}, which {master} lacks")
                pin_bits = [pin] if pin not in widths else [f"{pin}[{bit}]" for bit in span(*widths[pin])]
                if bits and len(bits) != len(pin_bits):
                    raise CheckError(f"{self.level}: instance {name} pin {pin} takes {len(bits)} bits of {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    net = root(parents, net)
                    self.pins[(name, pin_bit)] = net
                    self.by_instance[name].append((pin_bit, net))
                    if net.startswith("'"):
                        continue
                    if directions[pin] == "input":
                        self.loads[net].append((name, pin_bit))
                    elif directions[pin] == "output":
                        self.add_driver(net, (name, pin_bit))
                    else:
                        raise CheckError(f"{self.level}: {master} pin {pin} is {directions[pin]}")
        if unknown:
            listed = ", ".join(f"{master} ({name})" for master, name in sorted(unknown.items()))
            raise CheckError(f"{self.level}: unknown cells {listed}")

        for port, direction in netlist.ports.items():
            bits = [port] if port not in netlist.ranges else [f"{port}[{bit}]" for bit in span(*netlist.ranges[port])]
            for bit in bits:
                net = root(parents, bit)
                if direction == "input":
                    self.add_driver(net, ("", bit))
                    self.input_ports.add(bit)
                elif direction == "output":
                    self.loads[net].append(("", bit))
                else:
                    raise CheckError(f"{self.level}: port {port} is {direction}")

    def add_driver(self, net, driver):
        if net in self.driver:
            raise CheckError(f"{self.level}: net {net} has two drivers")
        self.driver[net] = driver

    def direction(self, name, pin):
        master = self.masters[name]
        if master in self.blocks:
            return self.blocks[master].ports[pin_base(pin)]
        return self.cells[master].directions[pin_base(pin)]

    def outputs(self, name):
        return [net for pin, net in self.by_instance[name] if self.direction(name, pin) == "output"]

    def inputs(self, name):
        return [(pin, net) for pin, net in self.by_instance[name] if self.direction(name, pin) == "input"]


def pin_base(pin):
    return pin.split("[", 1)[0]


def register_name(instance):
    name = instance.lstrip("\\").split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", name)


# ------------------------------------------------------------------------------
# Test sources and their cone
# ------------------------------------------------------------------------------

def find_test_sources(design):
    sources = {}
    port_names = {pin_base(port) for port in design.input_ports}
    for port in REQUIRED_TEST_PORTS:
        if port not in port_names:
            raise CheckError(f"{design.level}: no {port} port")
    for port in design.input_ports:
        if TEST_PORTS.match(pin_base(port)):
            sources[port] = port

    collars = {}
    for name, kind in design.kinds.items():
        if kind == "macro":
            collars[name.rsplit(".", 1)[0] + "."] = name
    selects = defaultdict(int)
    counts = defaultdict(int)
    test_registers = set()
    for name, kind in design.kinds.items():
        if kind not in ("flop", "latch"):
            continue
        register = register_name(name)
        collar = next((prefix for prefix in collars if register.startswith(prefix)), None)
        if collar:
            local = register[len(collar):]
            if local in COLLAR_CAPTURE_REGISTERS:
                continue
            if local not in COLLAR_TEST_REGISTERS:
                raise CheckError(f"{design.level}: register {register} of the collar of {collars[collar]} is not known")
            if local == "select_q":
                selects[collar] += 1
            counts["collar"] += 1
        elif BIST_REGISTERS.match(register):
            counts["BIST"] += 1
        else:
            continue
        test_registers.add(name)
        for net in design.outputs(name):
            sources[net] = register
    for collar, macro in collars.items():
        if not selects[collar]:
            raise CheckError(f"{design.level}: no collar select register found for {macro}")
    return sources, test_registers, counts


def spread(design, sources, kinds):
    origin = dict(sources)
    queue = list(sources)
    while queue:
        net = queue.pop()
        for name, _ in design.loads.get(net, []):
            if design.kinds.get(name) not in kinds:
                continue
            for out in design.outputs(name):
                if out not in origin:
                    origin[out] = origin[net]
                    queue.append(out)
    return origin


# ------------------------------------------------------------------------------
# Macro input pins
# ------------------------------------------------------------------------------

class PathCounter:
    def __init__(self, design, sources, test_registers):
        self.design = design
        self.cone = spread(design, sources, ("logic", "buffer", "inverter"))
        self.direct = spread(design, sources, ("buffer", "inverter"))
        self.test_registers = test_registers
        self.memo = {}
        self.visiting = set()

    def controlled(self, name):
        if self.design.kinds[name] != "logic":
            return None
        found = None
        for pin, net in self.design.inputs(name):
            if net in self.direct:
                return f"{pin} from {self.direct[net]}"
            if net in self.cone and not found:
                found = f"{pin} from logic of {self.cone[net]}"
        return found

    # Most test-controlled cells on a path from a functional start to the net
    def count(self, net):
        if net in self.memo:
            return self.memo[net][0]
        if net.startswith("'"):
            return NO_PATH
        if net not in self.design.driver:
            raise CheckError(f"{self.design.level}: net {net} has no driver")
        name, _ = self.design.driver[net]
        kind = self.design.kinds.get(name)
        if name == "":
            result = (NO_PATH if net in self.cone else 0, None)
        elif kind in ("flop", "latch", "macro", "block"):
            result = (NO_PATH if name in self.test_registers else 0, None)
        elif kind == "constant":
            result = (NO_PATH, None)
        else:
            if net in self.visiting:
                raise CheckError(f"{self.design.level}: combinational loop through {name}")
            self.visiting.add(net)
            result = (NO_PATH, None)
            for _, input_net in self.design.inputs(name):
                worst = self.count(input_net)
                if worst > result[0]:
                    result = (worst, input_net)
            self.visiting.discard(net)
            if result[0] != NO_PATH and self.controlled(name):
                result = (result[0] + 1, result[1])
        self.memo[net] = result
        return result[0]

    def describe(self, net):
        steps = []
        while net is not None:
            steps.append(self.design.driver[net])
            net = self.memo[net][1]
        words = []
        for name, pin in reversed(steps):
            if name == "":
                words.append(f"port {pin}")
            elif self.design.kinds[name] not in ("buffer", "inverter"):
                control = self.controlled(name)
                master = self.design.masters[name]
                words.append(f"{name} ({master}, {control})" if control else f"{name} ({master})")
        return " > ".join(words)


# ------------------------------------------------------------------------------
# Macro output pins
# ------------------------------------------------------------------------------

def capture(design, net):
    stages = 0
    bad = []
    frontier = [(net, 0)]
    seen = {net}
    flops = 0
    while frontier:
        current, depth = frontier.pop()
        loads = design.loads.get(current, [])
        if not loads:
            bad.append(f"net {current} has no load")
        for name, pin in loads:
            if name == "":
                bad.append(f"port {pin}")
                continue
            kind = design.kinds[name]
            master = design.masters[name]
            if kind in ("buffer", "inverter"):
                for out in design.outputs(name):
                    if out not in seen:
                        seen.add(out)
                        frontier.append((out, depth + 1))
            elif kind == "flop" and pin in design.cells[master].data_pins:
                flops += 1
                stages = max(stages, depth)
            else:
                bad.append(f"{name} pin {pin} ({master})")
    return flops, stages, bad


# ------------------------------------------------------------------------------
# Level check
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        print("FAIL " + message)


def check_level(design, report):
    level = design.level
    if level not in EXPECTED_MACROS:
        raise CheckError(f"{level}: not a level of the design")
    macros = defaultdict(list)
    for name, kind in design.kinds.items():
        if kind == "macro":
            macros[design.masters[name]].append(name)
    found = {master: len(names) for master, names in macros.items()}
    if found != EXPECTED_MACROS[level]:
        raise CheckError(f"{level}: macros {found or 'none'}, expected {EXPECTED_MACROS[level]}")

    sources, test_registers, counts = find_test_sources(design)
    counter = PathCounter(design, sources, test_registers)
    print(f"{level}: {sum(found.values())} macros, {counts['collar']} collar and {counts['BIST']} BIST "
          f"registers among the test sources, {len(counter.cone)} nets in their cone")

    groups = {}
    for master in sorted(macros):
        cell = design.cells[master]
        for name in sorted(macros[master]):
            for pin in cell.inputs() + cell.outputs():
                if pin in cell.clocks:
                    continue
                direction = cell.directions[pin]
                group = groups.setdefault((master, direction, pin),
                                          {"pins": 0, "tied": 0, "worst": NO_PATH, "buffers": 0, "where": ""})
                bits = [pin] if pin not in cell.bits else [f"{pin}[{bit}]" for bit in span(*cell.bits[pin])]
                for bit in bits:
                    group["pins"] += 1
                    net = design.pins.get((name, bit))
                    if net is None:
                        report.fail(f"{level} {master} {name}/{bit}: not connected")
                        continue
                    if direction == "input":
                        worst = counter.count(net)
                        if worst == NO_PATH:
                            group["tied"] += 1
                        if worst > INPUT_LIMIT:
                            report.fail(f"{level} {master} {name}/{bit}: {worst} test-controlled cells "
                                        f"on the path {counter.describe(net)}")
                    else:
                        flops, buffers, others = capture(design, net)
                        worst = len(others)
                        group["buffers"] = max(group["buffers"], buffers)
                        if others or not flops:
                            report.fail(f"{level} {master} {name}/{bit}: read data not captured directly, "
                                        f"reaches {', '.join(others) or 'no flop'}")
                    if worst > group["worst"]:
                        group["worst"], group["where"] = worst, f"{name}/{bit}"

    print(f"{'macro':<20} {'pin group':<10} {'dir':<4} {'pins':>5} {'tied':>5} {'worst':>6} {'limit':>6} "
          f"{'buffers':>8}  worst pin")
    for (master, direction, pin), group in sorted(groups.items()):
        limit = INPUT_LIMIT if direction == "input" else OUTPUT_LIMIT
        worst = "-" if group["worst"] == NO_PATH else group["worst"]
        buffers = "" if direction == "input" else group["buffers"]
        print(f"{master:<20} {pin:<10} {direction[:3]:<4} {group['pins']:>5} {group['tied']:>5} {worst:>6} "
              f"{limit:>6} {buffers:>8}  {group['where']}")
    return groups


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Counts test-controlled cells at every SRAM pin of final netlists.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block, read for its ports and not checked")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                               "platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="TT")
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)

    report = Report()
    try:
        cells, types, files = read_library(arguments.liberty_dir, arguments.corner)
        netlists = [read_netlist(path) for path in arguments.netlists]
        blocks = {netlist.module: netlist for netlist in netlists}
        blocks.update((block.module, block) for block in map(read_netlist, arguments.block))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL memory paths: cannot run, {error}")
        return 1
    print(f"library: {len(cells)} cells from {files} Liberty files of {arguments.liberty_dir}")

    summary = []
    for netlist in netlists:
        before = report.failures
        try:
            design = Design(netlist, cells, types,
                            {name: block for name, block in blocks.items() if name != netlist.module})
            groups = check_level(design, report)
        except (CheckError, KeyError, ValueError) as error:
            report.fail(f"{netlist.module or netlist.path}: cannot check, {error}")
            continue
        inputs = [group for (_, direction, _), group in groups.items() if direction == "input"]
        outputs = [group for (_, direction, _), group in groups.items() if direction == "output"]
        most = max(group["worst"] for group in inputs)
        words = (f"{netlist.module}: {sum(group['pins'] for group in inputs)} input pins, worst count {most} "
                 f"against a limit of {INPUT_LIMIT}, {sum(group['pins'] for group in outputs)} output pins")
        failed = report.failures - before
        if failed:
            summary.append(f"FAIL {words}, {failed} pins failing")
        else:
            summary.append(f"PASS {words}, each captured by flops through buffers and inverters alone")

    for line in summary:
        print(line)
    if report.failures:
        print(f"FAIL memory paths: {report.failures} lines above fail")
        return 1
    print("PASS memory paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
