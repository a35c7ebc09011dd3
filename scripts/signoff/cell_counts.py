#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_counts.py
# Placed cells of each level against the plan
# ---------------------------------------------------------------------------

import argparse
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout  # noqa: E402

# The planned size of a level is the locked limit's cells figure; the
# requirements' own estimates are printed beside it
ESTIMATE = {"tlb_bank": 23000, "tlb_fill": 18000, "wooler_tlb": 12000}
PLAN_TOTAL = 122000
CEILING = 1.5
LIMITS = Path(__file__).resolve().parents[2] / "signoff"


def planned_cells(level):
    limits = tomllib.loads((LIMITS / f"{level}.limits.toml").read_text())
    if "cells" not in limits:
        raise layout.LayoutError(f"no cells figure in the limits of {level}")
    return int(limits["cells"])


def main():
    parser = argparse.ArgumentParser(description="Placed cells against the plan")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF[*COPIES]")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        masters = layout.read_lef(args.lef)
        levels = []
        plan = {}
        for text in args.defs:
            level, path, copies = layout.level_argument(text)
            if level not in ESTIMATE:
                raise layout.LayoutError(f"no planned count for {level}")
            plan[level] = planned_cells(level)
            counts = {"logic": 0, "physical": 0, "block": 0, "unplaced": 0}
            for name, master, placed in layout.read_components(path):
                counts[layout.kind(masters, master)] += 1
                counts["unplaced"] += not placed
            levels.append((level, copies, counts))
    except (OSError, ValueError, tomllib.TOMLDecodeError, layout.LayoutError) as error:
        print(f"cell_counts: cannot read the inputs: {error}")
        return 2

    misses = 0
    print(f"  {'level':<12} {'copies':>6} {'cells':>8} {'plan':>8} {'diff':>8} {'ratio':>6} "
          f"{'estimate':>8} {'taps+fill':>9} {'blocks':>6}  verdict")
    for level, copies, counts in levels:
        cells = counts["logic"]
        ratio = cells / plan[level]
        good = ratio <= CEILING and counts["unplaced"] == 0
        misses += not good
        note = "" if counts["unplaced"] == 0 else f", {counts['unplaced']} unplaced"
        print(f"  {level:<12} {copies:>6} {cells:>8} {plan[level]:>8} {cells - plan[level]:>+8} {ratio:>6.2f} "
              f"{ESTIMATE[level]:>8} {counts['physical']:>9} {counts['block']:>6}  {'ok' if good else 'MISS'}{note}")
    if len(levels) > 1:
        total = sum(counts["logic"] * copies for _, copies, counts in levels)
        planned = {level: ESTIMATE[level] * copies for level, copies, _ in levels}
        print(f"  {'total':<12} {'':>6} {total:>8} {PLAN_TOTAL:>8} {total - PLAN_TOTAL:>+8} "
              f"{total / PLAN_TOTAL:>6.2f}  (of {', '.join(f'{l} {n}' for l, n in planned.items())})")
    print(f"  cells are logic cells without taps, fill and decap; plan is the locked limit's cells, estimate")
    print(f"  the requirements' figure; a level fails above {CEILING} times its plan")
    if misses:
        print(f"cell_counts: FAIL, {misses} levels over the ceiling")
        return 1
    print("cell_counts: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
