#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_congestion_map.py
# Top routing demand against tracks, per layer
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

DBU = 1000
GCELL = 570
ADJUST = {"M2": 0.25, "M3": 0.25, "M4": 0.25, "M5": 0.25, "M6": 0.10, "M7": 0.10}
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2": True, "M3": False, "M4": True, "M5": False, "M6": True, "M7": False}
# Track offset and pitch across the routing direction, in DBU
TRACKS = {"M2": (9, 36), "M3": (9, 36), "M4": (12, 48), "M5": (12, 48), "M6": (16, 64), "M7": (16, 64)}
WIDTH = {"M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}


# ----------------------------------------------------------------- Input --

def read_def(path):
    text = Path(path).read_text()
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    comps = {}
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (tlb_bank|tlb_fill) \+ FIXED \( (\d+) (\d+) \) (\w+) ;", text, re.M):
        comps[name] = (master, int(x), int(y), orient)
    special = []
    section = text[text.find("SPECIALNETS"):text.find("END SPECIALNETS")]
    for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \w+ ((?:\( [^)]* \) ?)+)", section):
        width = int(width)
        coords = re.findall(r"\( (\S+) (\S+) \)", points)
        if width == 0 or len(coords) < 2:
            continue
        (x1, y1), (x2, y2) = coords[0], coords[1]
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = width // 2
        special.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return die, comps, special


def read_lef_obs(path):
    size = None
    rects = []
    layer = None
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            inside = True
        elif inside and words[0] == "LAYER":
            layer = words[1]
        elif inside and words[0] == "RECT" and layer in HORIZONTAL:
            rects.append((layer, *[round(float(v) * DBU) for v in words[1:5]]))
        elif inside and words[0] == "END":
            inside = False
    return (round(size[0] * DBU), round(size[1] * DBU)), rects


def place_rect(rect, size, x, y, orient):
    layer, x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return layer, x + x1, y + y1, x + x2, y + y2


def read_guides(path):
    nets = {}
    name = None
    boxes = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            name = words[0]
            boxes = []
        elif words == [")"]:
            nets[name] = boxes
        elif len(words) == 5 and words[4] in HORIZONTAL:
            boxes.append((words[4], *[int(v) for v in words[:4]]))
    return nets


# ------------------------------------------------------------- Capacity --

def capacity(die, blocks):
    cols = -(-die[2] // GCELL)
    rows = -(-die[3] // GCELL)
    caps = {}
    for layer in LAYERS:
        offset, pitch = TRACKS[layer]
        horizontal = HORIZONTAL[layer]
        span = die[3] if horizontal else die[2]
        tracks = np.arange(offset, span, pitch)
        edges = (np.arange(cols - 1) + 1) * GCELL if horizontal else (np.arange(rows - 1) + 1) * GCELL
        free = np.ones((len(tracks), len(edges)), dtype=bool)
        margin = WIDTH[layer] // 2 + WIDTH[layer]
        for blayer, x1, y1, x2, y2 in blocks:
            if blayer != layer:
                continue
            across = (y1, y2) if horizontal else (x1, x2)
            along = (x1, x2) if horizontal else (y1, y2)
            t0, t1 = np.searchsorted(tracks, [across[0] - margin, across[1] + margin])
            e0, e1 = np.searchsorted(edges, [along[0], along[1]])
            free[t0:t1, e0:e1] = False
        # Edges per gcell row (horizontal) or column (vertical)
        cell = np.minimum(tracks // GCELL, (rows if horizontal else cols) - 1)
        count = np.zeros(((rows if horizontal else cols), len(edges)))
        np.add.at(count, cell, free)
        caps[layer] = np.floor(count * (1.0 - ADJUST[layer]))
    return caps, cols, rows


def usage(nets, cols, rows):
    use = {layer: np.zeros((rows if HORIZONTAL[layer] else cols, (cols if HORIZONTAL[layer] else rows) - 1))
           for layer in LAYERS}
    per_net = {}
    for name, boxes in nets.items():
        edges = set()
        for layer, x1, y1, x2, y2 in boxes:
            if layer not in use:
                continue
            c1, c2 = x1 // GCELL, (x2 - 1) // GCELL
            r1, r2 = y1 // GCELL, (y2 - 1) // GCELL
            if HORIZONTAL[layer]:
                for r in range(r1, r2 + 1):
                    for c in range(c1, c2):
                        edges.add((layer, r, c))
            else:
                for c in range(c1, c2 + 1):
                    for r in range(r1, r2):
                        edges.add((layer, c, r))
        for layer, a, b in edges:
            use[layer][a, b] += 1
        per_net[name] = edges
    return use, per_net


# --------------------------------------------------------------- Picture --

def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(ratio, blocked):
    # Grey where a layer has no tracks, blue to red up to 100 %, white above
    out = np.zeros(ratio.shape + (3,))
    low = np.clip(ratio, 0, 1)
    out[..., 0] = 255 * low
    out[..., 2] = 255 * (1 - low)
    out[..., 1] = 60 * (1 - low)
    over = ratio > 1.0
    out[over] = [255, 255, 255]
    out[blocked] = [70, 70, 70]
    return out


def heat_map(path, use, caps, cols, rows, outlines):
    panels = []
    for layer in LAYERS:
        u, c = use[layer], caps[layer]
        ratio = np.where(c > 0, u / np.maximum(c, 1), np.where(u > 0, 2.0, 0.0))
        blocked = (c == 0) & (u == 0)
        if not HORIZONTAL[layer]:
            ratio, blocked = ratio.T, blocked.T
            ratio = np.vstack([ratio, ratio[-1:]])
            blocked = np.vstack([blocked, blocked[-1:]])
        else:
            ratio = np.hstack([ratio, ratio[:, -1:]])
            blocked = np.hstack([blocked, blocked[:, -1:]])
        image = colour(ratio, blocked)
        for x1, y1, x2, y2 in outlines:
            c1, c2 = x1 // GCELL, min(cols - 1, x2 // GCELL)
            r1, r2 = y1 // GCELL, min(rows - 1, y2 // GCELL)
            image[r1, c1:c2 + 1] = image[r2, c1:c2 + 1] = [0, 255, 0]
            image[r1:r2 + 1, c1] = image[r1:r2 + 1, c2] = [0, 255, 0]
        panels.append(image[::-1])
    gap = np.full((rows, 4, 3), 255.0)
    top = np.hstack([panels[0], gap, panels[2], gap, panels[4]])
    bottom = np.hstack([panels[1], gap, panels[3], gap, panels[5]])
    write_png(path, np.vstack([top, np.full((4, top.shape[1], 3), 255.0), bottom]))


# ---------------------------------------------------------------- Report --

def regions(die, comps, sizes):
    # Strips, channels and partitions of the top, in gcells
    boxes = {}
    for name, (master, x, y, orient) in comps.items():
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height)
    fill = boxes["u_fill"]
    west = boxes["u_bank0"][2]
    east = boxes["u_bank1"][0]
    north = max(b[3] for b in boxes.values())
    south = min(b[1] for b in boxes.values())
    middle = (boxes["u_bank2"][3], boxes["u_bank0"][1])
    named = {
        "north strip": (0, north, die[2], die[3]),
        "south strip": (0, 0, die[2], south),
        "west strip": (0, south, boxes["u_bank0"][0], north),
        "east strip": (boxes["u_bank1"][2], south, die[2], north),
        "west channel": (west, south, fill[0], north),
        "east channel": (fill[2], south, east, north),
        "channels between banks": (0, middle[0], die[2], middle[1]),
        "over the fill": fill,
        "over the banks": None,
    }
    return named, boxes


def region_of(x, y, named, boxes):
    for name, box in named.items():
        if box and box[0] <= x < box[2] and box[1] <= y < box[3] and name != "channels between banks":
            if name in ("west channel", "east channel", "over the fill"):
                return name
    for name in ("north strip", "south strip", "west strip", "east strip"):
        box = named[name]
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return name
    box = named["channels between banks"]
    if box[0] <= x < box[2] and box[1] <= y < box[3]:
        return "channels between banks"
    return "over the banks"


def main():
    parser = argparse.ArgumentParser(description="Top routing demand per layer")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="partition LEFs")
    parser.add_argument("--cells", help="cells.tsv of the congestion probe")
    parser.add_argument("--nets", help="nets.tsv of the congestion probe")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    die, comps, special = read_def(args.def_file)
    if not comps:
        sys.exit("congestion map: no partitions in the DEF")
    sizes, obs = {}, {}
    for path in args.lef:
        master = Path(path).stem
        sizes[master], obs[master] = read_lef_obs(path)
    blocks = list(special)
    for name, (master, x, y, orient) in comps.items():
        blocks += [place_rect(rect, sizes[master], x, y, orient) for rect in obs[master]]

    caps, cols, rows = capacity(die, blocks)
    nets = read_guides(args.guides)
    use, per_net = usage(nets, cols, rows)
    named, boxes = regions(die, comps, sizes)
    heat_map(out / "congestion_map.png", use, caps, cols, rows, list(boxes.values()))

    # Demand and overflow per layer and region
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    over_edges = set()
    for layer in LAYERS:
        u, c = use[layer], caps[layer]
        over = np.maximum(u - c, 0)
        for a, b in zip(*np.nonzero(u + c)):
            if HORIZONTAL[layer]:
                x, y = (b + 1) * GCELL, a * GCELL + GCELL // 2
            else:
                x, y = a * GCELL + GCELL // 2, (b + 1) * GCELL
            key = (layer, region_of(x, y, named, boxes))
            totals[key][0] += u[a, b]
            totals[key][1] += c[a, b]
            totals[key][2] += over[a, b]
            if over[a, b] > 0:
                over_edges.add((layer, a, b))
    all_over = sum(v[2] for v in totals.values())
    lines = ["Global route demand against tracks (gcell edges of %.2f um, adjustments %s)"
             % (GCELL / DBU, " ".join("%s %.2f" % item for item in ADJUST.items())),
             "  %-24s %-5s %10s %10s %6s %9s %6s" % ("region", "layer", "demand", "capacity", "use", "overflow", "share")]
    by_region = collections.defaultdict(float)
    for (layer, region), (u, c, o) in sorted(totals.items(), key=lambda item: (item[0][1], item[0][0])):
        by_region[region] += o
        lines.append("  %-24s %-5s %10.0f %10.0f %5.0f%% %9.0f %5.1f%%"
                     % (region, layer, u, c, 100 * u / max(c, 1), o, 100 * o / max(all_over, 1)))
    lines.append("  overflow by region:")
    for region, o in sorted(by_region.items(), key=lambda item: -item[1]):
        lines.append("  %-24s %9.0f %5.1f%%" % (region, o, 100 * o / max(all_over, 1)))
    lines.append("  overflow by layer:")
    for layer in LAYERS:
        o = sum(v[2] for k, v in totals.items() if k[0] == layer)
        lines.append("  %-24s %9.0f %5.1f%%" % (layer, o, 100 * o / max(all_over, 1)))
    lines.append("  total overflow %.0f" % all_over)

    # Nets through overflowing edges, by the kind of their ends
    if args.cells and args.nets:
        group = {}
        for line in Path(args.cells).read_text().splitlines():
            name, master, x, y, kind = line.split("\t")
            group[name] = re.sub(r"\d+$", "", kind)
        kinds = collections.Counter()
        weight = collections.Counter()
        for line in Path(args.nets).read_text().splitlines():
            name, _, ends = line.partition("\t")
            if name not in per_net:
                continue
            hits = len(per_net[name] & over_edges)
            if not hits:
                continue
            source, sinks = "?", set()
            for end in ends.split():
                role, owner, direction = end.split(":")[:3]
                if role == "port":
                    label = "port " + re.sub(r"\[\d+\]$", "", owner)
                    label = re.sub(r"cli\d_", "cli_", label)
                    out_end = direction == "INPUT"
                elif "." in owner:
                    inst, pin = owner.split(".", 1)
                    label = "%s.%s" % (re.sub(r"\d+$", "", inst), re.sub(r"\[\d+\]$", "", pin))
                    out_end = direction == "OUTPUT"
                else:
                    label = group.get(owner, "other")
                    out_end = direction == "OUTPUT"
                if out_end:
                    source = label
                else:
                    sinks.add(label)
            key = "%s -> %s" % (source, ", ".join(sorted(sinks)))
            kinds[key] += 1
            weight[key] += hits
        lines.append("  nets through overflowing edges, by source and sinks (nets, edges):")
        for key, count in weight.most_common(25):
            lines.append("  %6d %7d  %s" % (kinds[key], count, key))
    report = "\n".join(lines) + "\n"
    (out / "congestion_map.rpt").write_text(report)
    print(report)


if __name__ == "__main__":
    main()
