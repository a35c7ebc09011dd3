#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py
# Floorplan figures of a level by the placed-design check
# ---------------------------------------------------------------------------

import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "flow" / "check_placed.py"


def main():
    # Same arguments as the placed-design check. Its net reader takes every
    # pair in parentheses for a pin, so the routed wires, whose points are
    # such pairs, are dropped from a copy of the DEF first.
    arguments = sys.argv[1:]
    if "--def" not in arguments or arguments.index("--def") + 1 >= len(arguments):
        print("floorplan: no --def given")
        return 2
    position = arguments.index("--def") + 1
    try:
        text = Path(arguments[position]).read_text()
        nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
        if not nets:
            raise ValueError("no NETS section")
        stripped = re.sub(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b[^;]*", "", nets.group(0))
        text = text[:nets.start()] + stripped + text[nets.end():]
    except (OSError, ValueError) as error:
        print(f"floorplan: cannot read the DEF: {error}")
        return 2
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "unrouted.def"
        copy.write_text(text)
        arguments[position] = str(copy)
        return subprocess.run([sys.executable, str(CHECK), *arguments]).returncode


if __name__ == "__main__":
    sys.exit(main())
