#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_counts.py
# Placed cells of each level against the plan
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout  # noqa: E402

# Planned cells of one copy of each level, and of the whole design
PLAN = {"tlb_bank": 23000, "tlb_fill": 18000, "wooler_tlb": 12000}
PLAN_TOTAL = 122000
CEILING = 1.5


def main():
    parser = argparse.ArgumentParser(description="Placed cells against the plan")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF[*COPIES]")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        masters = layout.read_lef(args.lef)
        levels = []
        for text in args.defs:
            level, path, copies = layout.level_argument(text)
            if level not in PLAN:
                raise layout.LayoutError(f"no planned count for {level}")
            counts = {"logic": 0, "physical": 0, "block": 0, "unplaced": 0}
            for name, master, placed in layout.read_components(path):
                counts[layout.kind(masters, master)] += 1
                counts["unplaced"] += not placed
            levels.append((level, copies, counts))
    except (OSError, ValueError, layout.LayoutError) as error:
        print(f"cell_counts: cannot read the inputs: {error}")
        return 2

    misses = 0
    print(f"  {'level':<12} {'copies':>6} {'cells':>8} {'plan':>8} {'diff':>8} {'ratio':>6} "
          f"{'taps+fill':>9} {'blocks':>6}  verdict")
    for level, copies, counts in levels:
        cells = counts["logic"]
        ratio = cells / PLAN[level]
        good = ratio <= CEILING and counts["unplaced"] == 0
        misses += not good
        note = "" if counts["unplaced"] == 0 else f", {counts['unplaced']} unplaced"
        print(f"  {level:<12} {copies:>6} {cells:>8} {PLAN[level]:>8} {cells - PLAN[level]:>+8} {ratio:>6.2f} "
              f"{counts['physical']:>9} {counts['block']:>6}  {'ok' if good else 'MISS'}{note}")
    if len(levels) > 1:
        total = sum(counts["logic"] * copies for _, copies, counts in levels)
        planned = {level: PLAN[level] * copies for level, copies, _ in levels}
        print(f"  {'total':<12} {'':>6} {total:>8} {PLAN_TOTAL:>8} {total - PLAN_TOTAL:>+8} "
              f"{total / PLAN_TOTAL:>6.2f}  (of {', '.join(f'{l} {n}' for l, n in planned.items())})")
    print(f"  cells are logic cells without taps, fill and decap; a level fails above {CEILING} times its plan")
    if misses:
        print(f"cell_counts: FAIL, {misses} levels over the ceiling")
        return 1
    print("cell_counts: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
