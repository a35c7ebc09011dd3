#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lef_pins.py
# Gives a partition abstract's pins the wire shapes of their own nets
# ---------------------------------------------------------------------------
"""The abstract writer lists every wire near a partition's edge as an
obstruction, the pins' own wires included. A top wire that ends on a pin
then has that pin's own wire, as an obstruction of no net, inside its
end-of-line keep-out, and the rule check flags it (top-20: 1,582 such
markers). Two shapes of different nets never touch on one layer in a clean
layout, so every obstruction shape within the edge band that touches a
pin's shape on the same layer, directly or through other such shapes, is
that pin's wire. This script moves those shapes into the pin's port and
rewrites the file in place. It fails on a file without pins or
obstructions, or on a shape that touches two pins."""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def cells(box):
    """The 1 um grid cells that a box touches."""
    for x in range(int(box[0]) - 1, int(box[2]) + 2):
        for y in range(int(box[1]) - 1, int(box[3]) + 2):
            yield (x, y)


def parse(lines):
    """Pin blocks with their port rectangles, the OBS block's rectangles,
    and the die size from SIZE."""
    pins = {}
    obs = []
    size = None
    name = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        text = line.strip()
        match = re.match(r"^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"^PIN\s+(\S+)", text)
        if match and not in_obs:
            name = match.group(1)
            pins[name] = {"rects": [], "last": {}}
            continue
        if name and text == f"END {name}":
            name = None
            continue
        if text == "OBS":
            in_obs = True
            layer = None
            continue
        if in_obs and text == "END":
            in_obs = False
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            box = tuple(float(value) for value in match.groups()[1:])
            if in_obs:
                obs.append((number, layer, box))
            elif name:
                pins[name]["rects"].append((layer, box))
                pins[name]["last"][layer] = number
    return pins, obs, size


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("lef")
    parser.add_argument("--band", type=float, default=1.0, help="edge band in um (default 1.0)")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    pins, obs, size = parse(lines)
    if not pins or not obs or size is None:
        sys.exit(f"lef_pins: {args.lef} has no pins, obstructions or size")
    width, height = size
    band = args.band

    def in_band(box):
        return box[2] <= band or box[0] >= width - band or box[3] <= band or box[1] >= height - band

    # Shapes that may join a pin: obstructions inside the edge band, kept
    # in 1 um buckets per layer
    buckets = {}
    for index, (number, layer, box) in enumerate(obs):
        if in_band(box):
            for cell in cells(box):
                buckets.setdefault((layer, cell), []).append(index)

    def near(layer, box):
        found = set()
        for cell in cells(box):
            found.update(buckets.get((layer, cell), ()))
        return found

    # Each pin grows through the shapes that touch it; a shape reached from
    # two pins would join two nets
    owner = {}
    for name, pin in pins.items():
        frontier = list(pin["rects"])
        seen = set()
        while frontier:
            layer, box = frontier.pop()
            for index in near(layer, box):
                number, obs_layer, obs_box = obs[index]
                if index in seen or not touches(box, obs_box):
                    continue
                if index in owner and owner[index] != name:
                    sys.exit(f"lef_pins: obstruction at line {number + 1} touches {owner[index]} and {name}")
                seen.add(index)
                owner[index] = name
                frontier.append((obs_layer, obs_box))

    # Rewrite: moved shapes leave the OBS block and follow the pin's last
    # rectangle on their layer
    moved = {obs[index][0] for index in owner}
    extra = {}
    for index, name in owner.items():
        number, layer, box = obs[index]
        anchor = pins[name]["last"][layer]
        indent = RECT.match(lines[anchor]).group(1)
        extra.setdefault(anchor, []).append(
            f"{indent}RECT  {' '.join(f'{value:g}' for value in box)} ;")
    out = []
    for number, line in enumerate(lines):
        if number in moved:
            continue
        out.append(line)
        out.extend(extra.get(number, []))
    open(args.lef, "w").write("\n".join(out))
    print(f"lef_pins: {len(owner)} obstruction shapes joined {len(set(owner.values()))} of {len(pins)} pins")


if __name__ == "__main__":
    main()
