#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain definitions document
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

from rst_tables import heading, prose, table

CHAINS = {"vlsq_slice": 16, "coronet_vlsq": 8}
SPREAD = 0.10
WORDS = {0: "no", 1: "one", 2: "two", 3: "three"}


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_chains(path, level):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or "written by" not in lines[0]:
        raise Failure(f"{path}: the first line does not name the script that wrote it")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure(f"{path}:{number}: expected 'chain position instance'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    if sorted(chains) != list(range(CHAINS[level])):
        raise Failure(f"{path}: chains {sorted(chains)[:3]}... found, 0 to {CHAINS[level] - 1} expected")
    result = []
    for chain in range(CHAINS[level]):
        flops = sorted(chains[chain])
        if [position for position, _ in flops] != list(range(len(flops))):
            raise Failure(f"{path}: positions of chain {chain} are not 0 to {len(flops) - 1}")
        result.append([name for _, name in flops])
    names = [name for chain in result for name in chain]
    if len(set(names)) != len(names):
        raise Failure(f"{path}: a flop stands in two places")
    lengths = [len(chain) for chain in result]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    if spread > SPREAD:
        raise Failure(f"{path}: lengths {min(lengths)} to {max(lengths)} spread {100 * spread:.1f}%, "
                      f"at most {100 * SPREAD:.0f}%")
    return result


def slice_pins(rtl):
    """Block scan pin bits of each slice chain, from the slice instances in the top's RTL."""
    text = re.sub(r"//[^\n]*", "", Path(rtl).read_text())
    slices = {}
    for match in re.finditer(r"^\s*vlsq_slice\s+(u_slice(\d+))\s*\((.*?)\);", text, re.M | re.S):
        connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
        scan_in = re.fullmatch(r"scan_in\[(\d+):(\d+)\]", connections.get("scan_in", "").strip())
        scan_out = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", connections.get("scan_out", "").strip())
        if not scan_in or not scan_out:
            raise Failure(f"{rtl}: {match.group(1)} has no scan_in and scan_out slices of a bus")
        routed = re.search(r"^\s*assign\s+scan_out\[(\d+):(\d+)\]\s*=\s*" + scan_out.group(1) + r"\b", text, re.M)
        if not routed:
            raise Failure(f"{rtl}: {scan_out.group(1)} does not reach scan_out")
        out_low = int(routed.group(2)) + int(scan_out.group(3))
        slices[int(match.group(2))] = (match.group(1), int(scan_in.group(2)), out_low)
    if sorted(slices) != list(range(4)):
        raise Failure(f"{rtl}: slices {sorted(slices)} found, 0 to 3 expected")
    return slices


def pin_places(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pins = text[text.find("\nPINS"):text.find("END PINS")]
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET([^;]*);", pins, re.M):
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        layer = re.search(r"LAYER\s+(\S+)", match.group(2))
        if place:
            places[match.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units,
                                                         layer.group(1) if layer else "")
    if not places:
        raise Failure(f"{path}: no placed pins")
    return places


# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------

def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def spread(lengths):
    return f"{100 * (max(lengths) - min(lengths)) / max(lengths):.1f}%"


def chain_rows(chains):
    return [[str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", str(len(flops)),
             f"``{plain(flops[0])}``", f"``{plain(flops[-1])}``"] for chain, flops in enumerate(chains)]


def pin_rows(slice_chains, top_chains, slices, places, arguments):
    pins = []
    for chain, flops in enumerate(top_chains):
        pins.append((chain, chain, "top", chain, len(flops)))
    for number, (instance, in_low, out_low) in sorted(slices.items()):
        for chain, flops in enumerate(slice_chains):
            pins.append((in_low + chain, out_low + chain, f"``{instance}``", chain, len(flops)))
    if sorted(pin[0] for pin in pins) != list(range(len(pins))) or any(pin[0] != pin[1] for pin in pins):
        raise Failure(f"the chains do not take scan_in and scan_out bits 0 to {len(pins) - 1} alike")
    rows = []
    for bit, _, owner, chain, length in sorted(pins):
        for pin in (f"scan_in[{bit}]", f"scan_out[{bit}]"):
            if pin not in places:
                raise Failure(f"{pin} is not placed in {arguments.top_def}")
            if places[pin][0] != places["scan_in[0]"][0]:
                raise Failure(f"{pin} is not on the edge of scan_in[0]")
        rows.append([str(bit), owner, str(chain), str(length), "inverted" if length % 2 else "same",
                     f"{places[f'scan_in[{bit}]'][1]:.3f}", f"{places[f'scan_out[{bit}]'][1]:.3f}"])
    return rows


def document(slice_chains, top_chains, slices, places, arguments):
    slice_lengths = [len(chain) for chain in slice_chains]
    top_lengths = [len(chain) for chain in top_chains]
    total = sum(top_lengths) + len(slices) * sum(slice_lengths)
    longest = max(slice_lengths + top_lengths)
    apart = max(max(slice_lengths) - min(slice_lengths), max(top_lengths) - min(top_lengths))
    title = "Coronet-VLSQ Scan Chains"
    lines = [".. Generated by scripts/scan_chains.py (make doc-tables) from the chain files, the top's RTL",
             "   and its placed layout. Edit the script, not this file.", "",
             "=" * len(title), title, "=" * len(title), ""]

    lines += heading("1 Design")
    lines += prose(
        f"The block has {len(top_chains) + len(slices) * len(slice_chains)} scan chains: {len(top_chains)} "
        f"of the top's own flops and {len(slice_chains)} in each of the {len(slices)} slices, {total:,} "
        "scan flops in all. At each level chain ``c`` runs from the level's ``scan_in[c]`` to its "
        f"``scan_out[c]``, and the chains of a level differ in length by at most "
        f"{WORDS.get(apart, str(apart))} flop{'' if apart == 1 else 's'}.")
    lines += table(
        "The chains of each level are summarized below.",
        ["Level", "Chains", "Scan flops", "Length", "Spread"],
        [["``vlsq_slice``", str(len(slice_chains)), f"{sum(slice_lengths):,}",
          f"{min(slice_lengths)} to {max(slice_lengths)}", spread(slice_lengths)],
         ["``coronet_vlsq``", str(len(top_chains)), f"{sum(top_lengths):,}",
          f"{min(top_lengths)} to {max(top_lengths)}", spread(top_lengths)]])
    lines += prose(
        "The kit's scan flop has an inverted output alone, and each flop's ``QN`` drives the ``SI`` of the "
        "next one. A bit is therefore inverted once at every stage, and it leaves a chain of odd length "
        "inverted.")
    lines += prose(
        "The chains shift with ``test_mode`` and ``scan_en`` at 1 and ``clk`` at 5 ns, and ``ring_clk`` "
        "must be held low, because the ring node's flops then run on ``clk``. "
        f"{longest:,} shift cycles fill every chain. Capture takes ``scan_en`` at 0 with ``test_mode`` "
        "still at 1. While ``test_mode`` is 0 the slices' chain ends are held at 0 at the block's "
        "``scan_out``, and the top's own chain ends carry their last flop.")

    lines += heading("2 Chain files")
    lines += prose(
        "The cell order of every chain is kept in ``flow/vlsq_slice/scan_chains.txt`` and "
        "``flow/coronet_vlsq/scan_chains.txt``. The layout's stitch script writes them after the first "
        "placement of each level, and ``make scan-chains`` copies them from the build into ``flow/``. "
        "After the comment lines each line holds a chain, a position and an instance:")
    lines += ["::", "", f"  0 0 {slice_chains[0][0]}", ""]
    lines += prose(
        "Position 0 takes its ``SI`` from ``scan_in[chain]``, and the flop at the last position drives "
        "``scan_out[chain]``. Names are the flat names of the level's netlist, with each bracket escaped "
        "by a backslash as the layout database writes them. A slice flop is named at the top by its "
        "slice instance, a slash and its name in the file (``u_slice2/`` and the name). The scan shift "
        "simulation (``make scan-sim-vlsq_slice`` and ``make scan-sim-coronet_vlsq``) reads both files, "
        "checks that every entry is a scan flop of the final netlist, shifts through all chains and "
        "checks each chain's output and the value of every flop. This document is generated from the "
        "same files by ``scripts/scan_chains.py`` (``make doc-tables``).")

    lines += heading("3 Slice chains")
    lines += table("The chains of ``vlsq_slice`` are listed below, with their first and last flops.",
                   ["Chain", "Scan input", "Scan output", "Length", "First flop", "Last flop"],
                   chain_rows(slice_chains))
    lines += heading("4 Top chains")
    lines += table("The top's own chains are listed below, with their first and last flops.",
                   ["Chain", "Scan input", "Scan output", "Length", "First flop", "Last flop"],
                   chain_rows(top_chains))

    lines += heading("5 Block pins")
    lines += prose(
        "Chain ``c`` of the top is on ``scan_in[c]`` and ``scan_out[c]``, and chain ``c`` of slice ``s`` "
        "is on ``scan_in[8 + 16s + c]`` and ``scan_out[8 + 16s + c]``. The slice bits are taken from the "
        "connections of the slice instances in the top's RTL, and the top's own chains from the stitch "
        "script, which stitches chain ``c`` between the pins of bit ``c``.")
    rows = pin_rows(slice_chains, top_chains, slices, places, arguments)
    lines += table(
        f"Every scan pin is on {places['scan_in[0]'][2]} at the west edge (x = {places['scan_in[0]'][0]:.3f} "
        "um). The pins of the 72 chains are listed below with the polarity at ``scan_out`` of a bit "
        f"shifted in, and the pins' y positions in the placed layout of run {arguments.top_run}.",
        ["Bit", "Chain of", "Chain", "Length", "Polarity", "scan_in y (um)", "scan_out y (um)"], rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Scan chain definitions document")
    parser.add_argument("--slice-chains", default="flow/vlsq_slice/scan_chains.txt")
    parser.add_argument("--top-chains", default="flow/coronet_vlsq/scan_chains.txt")
    parser.add_argument("--top-rtl", default="rtl/top/coronet_vlsq.sv")
    parser.add_argument("--top-def", required=True, help="placed layout of the top, for the pin places")
    parser.add_argument("--top-run", default="", help="the run that made the layout, for the text")
    parser.add_argument("--out", help="document to write")
    parser.add_argument("--check", help="committed document, compared with a fresh one")
    arguments = parser.parse_args()
    try:
        slice_chains = read_chains(arguments.slice_chains, "vlsq_slice")
        top_chains = read_chains(arguments.top_chains, "coronet_vlsq")
        text = document(slice_chains, top_chains, slice_pins(arguments.top_rtl), pin_places(arguments.top_def),
                        arguments)
        if arguments.out:
            Path(arguments.out).write_text(text)
            print(f"scan_chains: {arguments.out} written")
        if arguments.check and Path(arguments.check).read_text() != text:
            raise Failure(f"{arguments.check} differs from the chain files: run make doc-tables")
    except (Failure, OSError, AttributeError) as error:
        print(f"FAIL scan_chains: {error}")
        sys.exit(1)
    print("PASS scan_chains: 72 chains")


if __name__ == "__main__":
    main()
