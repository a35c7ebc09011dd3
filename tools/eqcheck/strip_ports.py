#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# strip_ports.py
# Output ports taken off a netlist for eqcheck
# ---------------------------------------------------------------------------
"""Copy a structural netlist with some outputs of the top turned into wires.

The scan chains are not in the RTL, so their outputs are compared in neither
design. A port is kept as a wire, so cell pins that drive it stay legal.
"""

import argparse
import re
import sys


def strip(text, top, ports):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"strip_ports: module {top} not found")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    header_end = module.index(";") + 1
    header, body = module[:header_end], module[header_end:]
    for port in ports:
        pattern = r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?"
        match = re.search(pattern, header)
        if not match:
            sys.exit(f"strip_ports: {port} is no port of {top}")
        joined = ", " if match.group(1) and match.group(2) else ""
        header = header[:match.start()] + joined + header[match.end():]
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {port}")
    return text[:start.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(strip(text, args.top, args.port))


if __name__ == "__main__":
    main()
