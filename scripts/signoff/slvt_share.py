#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share.py
# SLVT share of the cells of each level and the design
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout  # noqa: E402

SLVT_LIMIT_PCT = 28.0
FLAVORS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}


def flavor(master):
    for suffix, name in FLAVORS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF[*COPIES]")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    try:
        masters = layout.read_lef(args.lef)
        levels = []
        for text in args.defs:
            level, path, copies = layout.level_argument(text)
            counts = {"RVT": 0, "LVT": 0, "SLVT": 0, "other": 0}
            for name, master, placed in layout.read_components(path):
                if layout.kind(masters, master) == "logic":
                    counts[flavor(master)] += 1
            if sum(counts.values()) == 0:
                raise layout.LayoutError(f"{path} holds no logic cell")
            levels.append((level, copies, counts))
    except (OSError, ValueError, layout.LayoutError) as error:
        print(f"slvt_share: cannot read the inputs: {error}")
        return 2

    misses = 0
    print(f"  {'level':<12} {'copies':>6} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}  verdict")
    rows = list(levels)
    if len(levels) > 1:
        total = {key: sum(c[key] * n for _, n, c in levels) for key in ("RVT", "LVT", "SLVT", "other")}
        rows.append(("design", 1, total))
    for level, copies, counts in rows:
        cells = sum(counts.values())
        share = 100.0 * counts["SLVT"] / cells
        good = share <= args.limit
        misses += not good
        print(f"  {level:<12} {copies:>6} {cells:>8} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8} "
              f"{share:>7.2f}  {'ok' if good else 'MISS'}")
    print(f"  limit {args.limit:.0f}% of logic cells; taps, fill and decap are not counted")
    if misses:
        print(f"slvt_share: FAIL, {misses} over the limit")
        return 1
    print("slvt_share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
