# ---------------------------------------------------------------------------
# layout.py
# LEF and DEF readers for the cell checks
# ---------------------------------------------------------------------------

import re
from pathlib import Path


class LayoutError(Exception):
    pass


def read_lef(paths):
    masters = {}
    current = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"class": None, "width": None, "height": None}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and current["class"] is None:
                current["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                current["width"], current["height"] = float(words[1]), float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is current:
                current = None
    if not masters:
        raise LayoutError("no macro in the LEF files")
    return masters


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise LayoutError(f"no COMPONENTS section in {path}")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = any(word in ("PLACED", "FIXED", "COVER") for word in words)
        components.append((words[1], words[2], placed))
    if len(components) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def kind(masters, master):
    # logic, physical (taps, fill and decap) or block
    if master not in masters:
        raise LayoutError(f"no LEF for {master}")
    cls = masters[master]["class"] or ""
    if cls.startswith("BLOCK") or cls.startswith("RING") or cls.startswith("PAD"):
        return "block"
    if cls in ("CORE SPACER", "CORE WELLTAP"):
        return "physical"
    return "logic"


def area(masters, master):
    entry = masters[master]
    if entry["width"] is None:
        raise LayoutError(f"no SIZE for {master}")
    return entry["width"] * entry["height"]


def level_argument(text):
    # LEVEL=PATH, or LEVEL=PATH*COPIES for a partition placed several times
    if "=" not in text:
        raise LayoutError(f"expected LEVEL=DEF[*COPIES], got {text}")
    level, path = text.split("=", 1)
    copies = 1
    if "*" in path:
        path, count = path.rsplit("*", 1)
        copies = int(count)
    return level, path, copies
