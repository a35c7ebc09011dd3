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

# Hold buffers by the step that inserted them: the timing repair of every
# stage names its own holdN, and the repair on the routed database names
# those that it puts at single load pins hold_ecoN. Resizing keeps the name,
# so the names find them at any stage. Any other instance whose name begins
# with hold stops the check, since a renamed repair would go uncounted.
HOLD_NAMES = [r"repair=hold\d+", r"eco=hold_eco\d*"]
HOLD_PREFIX = "hold"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers' share of the logic cell area")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pattern", nargs="+", default=HOLD_NAMES, metavar="STEP=REGEX",
                        help="instance names of each step's hold buffers (regular expressions)")
    parser.add_argument("--limit", type=float, default=HOLD_LIMIT_PCT)
    args = parser.parse_args()

    try:
        patterns = {}
        for text in args.pattern:
            step, _, expression = text.partition("=")
            if not step or not expression:
                raise ValueError(f"expected STEP=REGEX, got {text}")
            patterns[step] = re.compile(expression)
        masters = layout.read_lef(args.lef)
        levels = []
        for text in args.defs:
            level, path, _ = layout.level_argument(text)
            cells_area = 0.0
            hold_area = 0.0
            hold_counts = dict.fromkeys(patterns, 0)
            hold_masters = {}
            unknown = []
            for name, master, placed in layout.read_components(path):
                if layout.kind(masters, master) != "logic":
                    continue
                size = layout.area(masters, master)
                cells_area += size
                name = name.lstrip("\\")
                step = next((step for step, pattern in patterns.items() if pattern.fullmatch(name)), None)
                if step is None:
                    if name.lower().startswith(HOLD_PREFIX):
                        unknown.append(name)
                    continue
                hold_area += size
                hold_counts[step] += 1
                hold_masters[master] = hold_masters.get(master, 0) + 1
            if cells_area == 0:
                raise layout.LayoutError(f"{path} holds no logic cell")
            if unknown:
                raise layout.LayoutError(f"{path}: {len(unknown)} instances named {HOLD_PREFIX}* match no "
                                         f"pattern, such as {', '.join(sorted(unknown)[:3])}")
            levels.append((level, cells_area, hold_area, hold_counts, hold_masters))
    except (OSError, ValueError, re.error, layout.LayoutError) as error:
        print(f"hold_buffers: cannot read the inputs: {error}")
        return 2

    misses = 0
    steps = "".join(f" {step:>8}" for step in patterns)
    print(f"  {'level':<12} {'cell um2':>10} {'hold um2':>10}{steps} {'share %':>8}  verdict")
    for level, cells_area, hold_area, hold_counts, hold_masters in levels:
        share = 100.0 * hold_area / cells_area
        good = share < args.limit
        misses += not good
        counts = "".join(f" {hold_counts[step]:>8}" for step in patterns)
        print(f"  {level:<12} {cells_area:>10.1f} {hold_area:>10.1f}{counts} {share:>8.2f}  "
              f"{'ok' if good else 'MISS'}")
        if hold_masters:
            ranked = sorted(hold_masters.items(), key=lambda item: -item[1])
            listed = ", ".join(f"{m} {n}" for m, n in ranked[:6])
            more = f", {len(ranked) - 6} more" if len(ranked) > 6 else ""
            print(f"  {'':<12} masters: {listed}{more}")
    named = ", ".join(f"{step} {pattern.pattern}" for step, pattern in patterns.items())
    print(f"  hold buffers are instances named {named}; under {args.limit:.0f}% of the logic cell area")
    if misses:
        print(f"hold_buffers: FAIL, {misses} over the limit")
        return 1
    print("hold_buffers: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
