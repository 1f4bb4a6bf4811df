#!/usr/bin/env python3
# =============================================================================
# scan_sim.py : inputs of the scan shift simulation
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# Ports that the harness drives. Every other input is tied off.
HARNESS_PORTS = ("clk", "scan_en", "test_mode", "scan_in", "scan_out")
TIED_HIGH = ("rst_n", "ring_rst_n")


def fail(message):
    print(f"scan_sim: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Chain definitions
# -----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: expected 'chain position instance'")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2]
        chains.setdefault(chain, []).append((position, unescape(name)))
    if not chains:
        fail(f"{path}: no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    result = []
    for chain in range(len(chains)):
        flops = sorted(chains[chain])
        if [position for position, _ in flops] != list(range(len(flops))):
            fail(f"{path}: positions of chain {chain} are not 0 to {len(flops) - 1}")
        result.append([name for _, name in flops])
    return result


def unescape(name):
    # The database writes brackets and slashes of a flat name with a backslash
    return re.sub(r"\\(.)", r"\1", name)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_netlist(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        ports = []
        for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                       body, re.M):
            width = 1
            if declaration.group(2):
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
            for port in declaration.group(5).split(","):
                ports.append((declaration.group(1), port.strip(), width))
        cells = {}
        for instance in INSTANCE.finditer(body):
            cell, instance_name = instance.group(1), instance.group(2)
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            cells[instance_name.lstrip("\\")] = cell
        modules[name] = {"ports": ports, "cells": cells}
    if not modules:
        fail(f"{path}: no module")
    return modules


def check_flops(chains, cells, where):
    errors = []
    for chain, names in enumerate(chains):
        for position, name in enumerate(names):
            cell = cells.get(name)
            if cell is None:
                errors.append(f"{where} chain {chain} position {position}: no instance {name}")
            elif not cell.startswith("SDF"):
                errors.append(f"{where} chain {chain} position {position}: {name} is a {cell}, not a scan flop")
    if errors:
        for line in errors[:20]:
            print(f"scan_sim: {line}", file=sys.stderr)
        fail(f"{len(errors)} chain entries do not match the netlist")


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# dff.v holds the flow's own two-state flops for Verilator, which would
# replace the kit's four-state models of the same names
def kit_files():
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    models = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    files = sorted(path for path in models.glob("*.v") if path.name != "dff.v")
    if not files:
        fail(f"no cell models in {models}")
    return files


def kit_modules(files):
    modules = {}
    for path in files:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name = match.group(1)
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(4), re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            modules[name] = [(directions.get(port, "input"), port) for port in ports]
    return modules


def variant_shims(used_cells, kit):
    # The kit's models cover the RVT cells alone. An LVT or SLVT cell has the
    # function of its RVT twin and gets a wrapper around it.
    lines = []
    for cell in sorted(used_cells):
        if cell in kit:
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if twin == cell or twin not in kit:
            fail(f"no model for cell {cell}")
        ports = kit[twin]
        lines.append(f"module {cell} ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
        if ports:
            connections = ", ".join(f".{port}({port})" for _, port in ports)
            lines.append(f"  {twin} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Harness inputs
# -----------------------------------------------------------------------------

def dut_instance(top, ports, chain_count):
    names = {name for _, name, _ in ports}
    for needed in HARNESS_PORTS:
        if needed not in names:
            fail(f"{top} has no port {needed}")
    width = {name: width for _, name, width in ports}
    if width["scan_in"] != chain_count or width["scan_out"] != chain_count:
        fail(f"{top} has {width['scan_in']} scan inputs and {width['scan_out']} outputs for {chain_count} chains")
    connections = []
    for direction, name, port_width in ports:
        if name in HARNESS_PORTS:
            connections.append(f".{name}({name})")
        elif direction == "input" and name in TIED_HIGH:
            connections.append(f".{name}({port_width}'b1)")
        elif direction == "input":
            connections.append(f".{name}({port_width}'b0)")
        else:
            connections.append(f".{name}()")
    return f"{top} dut (\n  " + ",\n  ".join(connections) + "\n);\n"


def chain_parameters(lengths):
    bases = [sum(lengths[:chain]) for chain in range(len(lengths))]
    return "\n".join([
        f"localparam int CHAINS = {len(lengths)};",
        f"localparam int FLOPS = {sum(lengths)};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam int BASE [CHAINS] = '{" + ", ".join(map(str, bases)) + "};",
        "",
    ])


def peeks(chains):
    lines = ["wire peek [FLOPS];", ""]
    index = 0
    for path, names in chains:
        for name in names:
            lines.append(f"assign peek[{index}] = {path}\\{name} .QN;")
            index += 1
    return "\n".join(lines) + "\n"


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        fail(f"{arguments.netlist}: no module {arguments.top}")
    top = modules[arguments.top]
    chains = read_chains(arguments.chains)
    check_flops(chains, top["cells"], arguments.top)

    # Chains of the top, then chain c of slice s as 8 + 16s + c
    peek_chains = [("dut.", names) for names in chains]
    used_cells = set(top["cells"].values())
    netlists = [arguments.netlist]
    if arguments.slice_netlist:
        if not arguments.slice_chains:
            fail("--slice-netlist needs --slice-chains")
        slice_modules = read_netlist(arguments.slice_netlist)
        if "vlsq_slice" not in slice_modules:
            fail(f"{arguments.slice_netlist}: no module vlsq_slice")
        slice_cells = slice_modules["vlsq_slice"]["cells"]
        slice_chains = read_chains(arguments.slice_chains)
        check_flops(slice_chains, slice_cells, "vlsq_slice")
        instances = sorted((name for name, cell in top["cells"].items() if cell == "vlsq_slice"),
                           key=lambda name: int(re.sub(r"\D", "", name) or 0))
        if not instances:
            fail(f"{arguments.top} holds no vlsq_slice")
        for instance in instances:
            peek_chains += [(f"dut.{instance}.", names) for names in slice_chains]
        used_cells |= set(slice_cells.values())
        used_cells.discard("vlsq_slice")
        netlists.append(arguments.slice_netlist)
    elif "vlsq_slice" in used_cells:
        fail(f"{arguments.top} holds vlsq_slice: give its netlist and chains")

    macros = {cell for cell in used_cells if cell.startswith("fake")}
    models = []
    for macro in sorted(macros):
        model = Path(arguments.models) / f"{macro}.sv"
        if not model.exists():
            fail(f"no model {model} for macro {macro}")
        models.append(model)
    used_cells -= macros

    files = kit_files()
    kit = kit_modules(files)
    (out / "cells.v").write_text(variant_shims(used_cells, kit))
    (out / "library.f").write_text("".join(f"{path}\n" for path in files + [out.resolve() / "cells.v"]))
    (out / "design.f").write_text("".join(f"{Path(path).resolve()}\n" for path in models + netlists))

    lengths = [len(names) for _, names in peek_chains]
    (out / "scan_chains.svh").write_text(chain_parameters(lengths))
    (out / "scan_dut.svh").write_text(dut_instance(arguments.top, top["ports"], len(lengths)))
    (out / "scan_peek.svh").write_text(peeks(peek_chains))
    print(f"scan_sim: {arguments.top}, {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all")


# -----------------------------------------------------------------------------
# Spoiled netlist for the self-test
# -----------------------------------------------------------------------------

def spoil(arguments):
    chains = read_chains(arguments.chains)
    text = Path(arguments.netlist).read_text()
    for pair in arguments.swap_si:
        first, second = (chains[int(chain)][int(position)]
                         for chain, position in (item.split(":") for item in pair.split(",")))
        found = []
        for name in (first, second):
            pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
            match = pattern.search(text)
            if not match:
                fail(f"no SI pin of {name} in {arguments.netlist}")
            found.append((pattern, match.group(2)))
        for (pattern, _), (_, net) in zip(found, reversed(found)):
            text = pattern.sub(lambda match: match.group(1) + net + match.group(3), text, count=1)
        print(f"scan_sim: SI of {first} and {second} exchanged in the netlist")
    Path(arguments.out_netlist).write_text(text)

    for pair in arguments.swap_entries or []:
        (first_chain, first), (second_chain, second) = (
            (int(chain), int(position)) for chain, position in (item.split(":") for item in pair.split(",")))
        names = (chains[first_chain][first], chains[second_chain][second])
        chains[first_chain][first], chains[second_chain][second] = names[1], names[0]
        print(f"scan_sim: {names[0]} and {names[1]} exchanged in the chain file")
    with open(arguments.out_chains, "w") as out:
        out.write("# chain position instance\n")
        for chain, names in enumerate(chains):
            for position, name in enumerate(names):
                escaped = re.sub(r"([\[\]/])", r"\\\1", name)
                out.write(f"{chain} {position} {escaped}\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation inputs")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--slice-netlist")
    command.add_argument("--slice-chains")
    command.add_argument("--models", default="rtl/models")
    command.add_argument("--out", required=True)
    command.set_defaults(run=prepare)

    command = commands.add_parser("spoil")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--swap-si", action="append", default=[], help="CHAIN:POSITION,CHAIN:POSITION")
    command.add_argument("--swap-entries", action="append", default=[], help="CHAIN:POSITION,CHAIN:POSITION")
    command.add_argument("--out-netlist", required=True)
    command.add_argument("--out-chains", required=True)
    command.set_defaults(run=spoil)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
