#!/usr/bin/env python3
# =============================================================================
# drop_ports.py : turn top-level outputs of a netlist into wires
# =============================================================================
"""Copy a structural netlist with some outputs of its top module made wires."""

# eqcheck compares every output, and the scan outputs of a stitched netlist
# differ from the RTL, where they are tied low. The drivers stay as they were.

import argparse
import re
import sys


def drop(text, top, ports):
    head = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not head:
        sys.exit(f"drop_ports: no module {top}")
    body_end = text.index("endmodule", head.end())
    names = [name.strip() for name in head.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    header = text[head.start():head.start(2)] + kept + text[head.end(2):head.end()]
    body = text[head.end():body_end]
    for port in ports:
        pattern = re.compile(r"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        body, count = pattern.subn(lambda found: "wire " + (found.group(2) or "") + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output of {top}")
    return text[:head.start()] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()
    with open(options.source) as stream:
        text = stream.read()
    with open(options.target, "w") as stream:
        stream.write(drop(text, options.top, options.port))


if __name__ == "__main__":
    main()
