#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_buffers.py
# Hold buffers' share of the cell area of a level
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout  # noqa: E402

HOLD_LIMIT_PCT = 10.0

# The timing repair names each buffer that it inserts for hold holdN (RSZ-0032
# counts them); resizing keeps the name, so the name finds them at any stage
HOLD_NAME = r"hold\d+"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers' share of the logic cell area")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pattern", default=HOLD_NAME, help="instance names of hold buffers (regular expression)")
    parser.add_argument("--limit", type=float, default=HOLD_LIMIT_PCT)
    args = parser.parse_args()

    pattern = re.compile(args.pattern + "$")
    try:
        masters = layout.read_lef(args.lef)
        levels = []
        for text in args.defs:
            level, path, _ = layout.level_argument(text)
            cells_area = 0.0
            hold_area = 0.0
            hold_count = 0
            hold_masters = {}
            for name, master, placed in layout.read_components(path):
                if layout.kind(masters, master) != "logic":
                    continue
                size = layout.area(masters, master)
                cells_area += size
                if pattern.match(name.lstrip("\\")):
                    hold_area += size
                    hold_count += 1
                    hold_masters[master] = hold_masters.get(master, 0) + 1
            if cells_area == 0:
                raise layout.LayoutError(f"{path} holds no logic cell")
            levels.append((level, cells_area, hold_area, hold_count, hold_masters))
    except (OSError, ValueError, re.error, layout.LayoutError) as error:
        print(f"hold_buffers: cannot read the inputs: {error}")
        return 2

    misses = 0
    print(f"  {'level':<12} {'cell um2':>10} {'hold um2':>10} {'buffers':>8} {'share %':>8}  verdict")
    for level, cells_area, hold_area, hold_count, hold_masters in levels:
        share = 100.0 * hold_area / cells_area
        good = share < args.limit
        misses += not good
        print(f"  {level:<12} {cells_area:>10.1f} {hold_area:>10.1f} {hold_count:>8} {share:>8.2f}  "
              f"{'ok' if good else 'MISS'}")
        if hold_masters:
            ranked = sorted(hold_masters.items(), key=lambda item: -item[1])
            listed = ", ".join(f"{m} {n}" for m, n in ranked[:6])
            more = f", {len(ranked) - 6} more" if len(ranked) > 6 else ""
            print(f"  {'':<12} masters: {listed}{more}")
    print(f"  hold buffers are instances named {args.pattern}; under {args.limit:.0f}% of the logic cell area")
    if misses:
        print(f"hold_buffers: FAIL, {misses} over the limit")
        return 1
    print("hold_buffers: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
