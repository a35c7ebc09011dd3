#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_placed.py
# Placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# Targets
UTILIZATION_START = 0.5
UTILIZATION_PLACED = 70.0
TOP_ASPECT = (1.55, 1.65)
CHANNEL_MAX = 12.0
FRONT_DEPTH = 8.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = {"tlb_bank": "M6", "tlb_fill": "M6", "wooler_tlb": "M7"}
TOP_SUPPLY = {"tlb_bank": "M6", "tlb_fill": "M6", "wooler_tlb": "M9"}
SYNC_PATTERN = "*sync.stage*"
SCAN_EN_FANOUT = 128
M6_SHARE = 1.0 / 3.0
ROW_HEIGHT = 0.27

# Buses of the fill cut into slices, one for each bank or client port
BANK_BUSES = ["lk_valid", "lk_ctx", "c_valid", "c_hit", "c_port", "c_req", "c_size", "c_compr", "c_ofs",
              "a_line", "slot_take", "rf_valid"]
PORT_BUSES = ["reply_valid", "reply_data", "reply_take"]
BANK_SIDE = "WEWE"

# Pin sides: first matching pattern wins
PIN_SIDES = {
    "tlb_bank": [("*", "E")],
    "tlb_fill": [
        ("wq_*", "W"), ("pte_*", "W"), ("clk", "W"), ("rst_n", "W"), ("scan_*", "W"),
        ("rf_lp_valid", "E"), ("rf_ctx*", "E"), ("rf_va[[]*", "E"), ("rf_ppn*", "E"), ("rf_kind*", "E"),
        ("rf_perm*", "E"), ("rf_fault", "E"), ("rf_ofs*", "E"), ("inv_accept", "E"), ("poison_busy", "E"),
        ("alloc_*", "E"), ("drop_count*", "E"), ("ready", "E"),
    ],
    "wooler_tlb": [
        ("cli[0-3]_*", "N"), ("cli[4-7]_*", "S"), ("wlk_*", "W"), ("ahb_*", "E"),
        ("hclk", "E"), ("hresetn", "E"), ("*", "NSEW"),
    ],
}


class Miss(Exception):
    pass


def read_lefs(paths):
    macros = {}
    current = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = current
                pin = None
            elif current is None:
                continue
            elif words[0] == "CLASS" and current["class"] is None and pin is None:
                current["class"] = words[1]
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "x": []}
                current["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["x"] += [float(words[1]), float(words[3])]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in current["pins"]:
                pin = None
    return macros


def def_sections(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = [s.strip() for s in match.group(1).split(";") if s.strip()] if match else []
    rows = [tuple(int(v) for v in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    return units, die, sections, rows


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def layer_index(name):
    if name not in LAYER_ORDER:
        raise Miss(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def main():
    parser = argparse.ArgumentParser(description="Check a placed level")
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    misses = []
    figures = []

    def figure(name, value, good, detail=""):
        figures.append((name, value, "ok" if good else "MISS", detail))
        if not good:
            misses.append(name)

    try:
        lefs = read_lefs(args.lef)
        units, die, sections, rows = def_sections(args.def_file)
        config = read_config(args.config)
        plan = json.loads(Path(args.floorplan).read_text())
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f"check: cannot read the inputs: {error}")
        return 2

    try:
        run_checks(args.level, lefs, units, die, sections, rows, config, plan, figure)
    except Miss as error:
        print(f"check: cannot read a figure: {error}")
        return 2

    width = max(len(name) for name, *_ in figures)
    for name, value, verdict, detail in figures:
        print(f"  {name:<{width}}  {value:>14}  {verdict:<4}  {detail}")
    if misses:
        print(f"check: {args.level} FAIL, {len(misses)} of {len(figures)} figures missed")
        return 1
    print(f"check: {args.level} pass, {len(figures)} figures")
    return 0


def run_checks(level, lefs, units, die, sections, rows, config, plan, figure):
    um = lambda value: value / units
    die_x0, die_y0, die_x1, die_y1 = [um(v) for v in die]

    # Components
    insts = {}
    for statement in sections["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            if re.match(r"-\s+\S+\s+\S+", statement):
                raise Miss("an unplaced component: " + statement.split()[1])
            continue
        name, master, status, x, y, orient = match.groups()
        if master not in lefs or lefs[master]["size"] is None:
            raise Miss(f"no LEF for {master}")
        w, h = lefs[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        insts[name] = {"master": master, "x": um(int(x)), "y": um(int(y)), "w": w, "h": h,
                       "orient": orient, "status": status, "class": lefs[master]["class"]}
    if not insts:
        raise Miss("no components")

    blocks = {n: i for n, i in insts.items() if i["class"] == "BLOCK"}
    cells = {n: i for n, i in insts.items() if i["class"] != "BLOCK"}

    # Utilization: cells and macros over the core, as the floorplan sizes it
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    filler = ("TAPCELL", "FILLER", "DECAP")
    std_area = sum(i["w"] * i["h"] for i in cells.values() if not i["master"].startswith(filler))
    macro_area = sum(i["w"] * i["h"] for i in blocks.values())
    utilization = 100.0 * (std_area + macro_area) / core_area
    # The starting figure is the floorplan's, from the synthesized netlist
    # with scan flops; placement then adds taps, port buffers and repair
    plan_die = [float(v) for v in plan["die"]]
    same_die = all(abs(a - b) < 0.01 for a, b in zip(plan_die, (die_x0, die_y0, die_x1, die_y1)))
    figure("die_matches_floorplan", "yes" if same_die else "no", same_die,
           "%.3f x %.3f um" % (die_x1 - die_x0, die_y1 - die_y0))
    if plan.get("target"):
        target = 100.0 * plan["target"]
        start = 100.0 * plan["utilization"]
        figure("utilization_start_pct", f"{start:.1f}", abs(start - target) <= UTILIZATION_START,
               f"target {target:.0f}")
        figure("utilization_placed_pct", f"{utilization:.1f}", utilization <= UTILIZATION_PLACED,
               f"at most {UTILIZATION_PLACED:.0f}")
    else:
        figure("utilization_placed_pct", f"{utilization:.1f}", utilization < 100.0, "partitions and own cells")

    # Die shape at the top: aspect and channels
    if level == "wooler_tlb":
        aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
        figure("aspect", f"{aspect:.2f}", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], "1.6:1 within 3%")
        gaps = []
        names = sorted(blocks)
        for a in names:
            for b in names:
                if a >= b:
                    continue
                first, second = blocks[a], blocks[b]
                overlap_y = min(first["y"] + first["h"], second["y"] + second["h"]) - max(first["y"], second["y"])
                overlap_x = min(first["x"] + first["w"], second["x"] + second["w"]) - max(first["x"], second["x"])
                if overlap_y > 0:
                    left, right = sorted((first, second), key=lambda box: box["x"])
                    between = (left["x"] + left["w"], max(left["y"], right["y"]), right["x"],
                               min(left["y"] + left["h"], right["y"] + right["h"]))
                    if not any(box_hits(blocks[c], between) for c in names if c not in (a, b)):
                        gaps.append(right["x"] - left["x"] - left["w"])
                if overlap_x > 0:
                    low, high = sorted((first, second), key=lambda box: box["y"])
                    between = (max(low["x"], high["x"]), low["y"] + low["h"],
                               min(low["x"] + low["w"], high["x"] + high["w"]), high["y"])
                    if not any(box_hits(blocks[c], between) for c in names if c not in (a, b)):
                        gaps.append(high["y"] - low["y"] - low["h"])
        widest = max((g for g in gaps if g >= 0), default=0.0)
        figure("channel_max_um", f"{widest:.2f}", widest <= CHANNEL_MAX + 0.01, f"at most {CHANNEL_MAX:.0f}")

    # Keep-outs: no row within the halo of a macro, and once the cells are
    # legal on their rows, no cell either
    halo = float(config.get("MACRO_ROWS_HALO_X", "0") or 0)
    if not rows:
        raise Miss("no rows")
    row_h = ROW_HEIGHT
    row_boxes = [(um(x), um(y), um(x + count * step), um(y) + row_h) for x, y, count, step in rows]
    row_ys = {round(box[1], 3) for box in row_boxes}
    legal = all(round(cell["y"], 3) in row_ys for cell in cells.values())
    rows_in = 0
    cells_in = 0
    for macro in blocks.values():
        keep_out = (macro["x"] - halo, macro["y"] - halo, macro["x"] + macro["w"] + halo, macro["y"] + macro["h"] + halo)
        rows_in += sum(1 for box in row_boxes if box[0] < keep_out[2] - 1e-3 and box[2] > keep_out[0] + 1e-3 and
                       box[1] < keep_out[3] - 1e-3 and box[3] > keep_out[1] + 1e-3)
        if legal:
            cells_in += sum(1 for cell in cells.values() if box_hits(cell, keep_out, 1e-3))
    figure("halo_rows", str(rows_in), halo > 0 and rows_in == 0, f"halo {halo} um")
    figure("halo_cells", str(cells_in) if legal else "not legal yet", cells_in == 0,
           "legalized cells" if legal else "judged by rows before legalization")

    # Macro orientation: the pin edge faces open rows, never the die edge or another macro
    facing_wrong = []
    for name, macro in blocks.items():
        side = pin_edge(lefs[macro["master"]], macro["orient"])
        if side is None:
            continue
        if side == "W":
            strip = (macro["x"] - FRONT_DEPTH, macro["y"], macro["x"], macro["y"] + macro["h"])
        else:
            strip = (macro["x"] + macro["w"], macro["y"], macro["x"] + macro["w"] + FRONT_DEPTH, macro["y"] + macro["h"])
        inside = strip[0] >= die_x0 - 1e-3 and strip[2] <= die_x1 + 1e-3
        blocked = [other for other, box in blocks.items() if other != name and
                   box["x"] < strip[2] and box["x"] + box["w"] > strip[0] and
                   box["y"] < strip[3] and box["y"] + box["h"] > strip[1]]
        if not inside or blocked:
            facing_wrong.append(name)
    figure("macros_facing_wrong", str(len(facing_wrong)), not facing_wrong,
           f"{len(blocks)} macros" + (f", first {facing_wrong[0]}" if facing_wrong else ""))

    # Pins on their sides
    pins = read_pins(sections["PINS"], units)
    rules = PIN_SIDES[level]
    widths = {}
    for name in pins:
        match = re.match(r"(\w+)\[(\d+)\]$", name.replace("\\", ""))
        if match:
            widths[match.group(1)] = widths.get(match.group(1), 0) + 1
    wrong = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            raise Miss(f"pin {name} is not placed")
        side = edge_of(pin, die_x0, die_y0, die_x1, die_y1)
        allowed = allowed_sides(level, name.replace("\\", ""), rules, widths)
        if side not in allowed:
            wrong.append(f"{name}:{side}")
    figure("pins_off_side", str(len(wrong)), not wrong,
           f"{len(pins)} pins" + (f", first {wrong[0]}" if wrong else ""))
    if level == "wooler_tlb":
        order_ok = client_order(pins)
        figure("client_port_order", "west-to-east" if order_ok else "mixed", order_ok, "0-3 north, 4-7 south")

    # Routing and supply layers against the settings
    top = config.get("MAX_ROUTING_LAYER", "")
    figure("max_routing_layer", top or "unset", bool(top) and layer_index(top) <= layer_index(TOP_LAYER[level]),
           f"limit {TOP_LAYER[level]}")
    pin_layers = {pin["layer"] for pin in pins.values() if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    highest_pin = max(pin_layers, key=layer_index) if pin_layers else "none"
    figure("highest_signal_pin", highest_pin,
           bool(pin_layers) and layer_index(highest_pin) <= layer_index(TOP_LAYER[level]), f"limit {TOP_LAYER[level]}")
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", " ".join(sections["SPECIALNETS"])))
    supply_layers |= {pin["layer"] for pin in pins.values() if pin["use"] in ("POWER", "GROUND") and pin["layer"]}
    highest_supply = max(supply_layers, key=layer_index) if supply_layers else "none"
    figure("highest_supply", highest_supply,
           bool(supply_layers) and layer_index(highest_supply) <= layer_index(TOP_SUPPLY[level]),
           f"limit {TOP_SUPPLY[level]}")
    if level != "wooler_tlb":
        reserve = m6_reserve(sections["BLOCKAGES"], units, die_x0, die_x1)
        share = reserve / (die_y1 - die_y0)
        figure("m6_reserve_share", f"{share:.3f}", share >= M6_SHARE - 0.005,
               f"full-width M6 bands, at least {M6_SHARE:.3f}")
    supply_pins = sorted({pin["layer"] for pin in pins.values() if pin["use"] in ("POWER", "GROUND")},
                         key=layer_index)
    if level != "wooler_tlb":
        figure("supply_pin_layer", ",".join(supply_pins) or "none", supply_pins == ["M6"], "M6 for the top")

    # Scan chains
    check_chains(level, lefs, insts, sections["NETS"], config, figure)


def single_input(lef):
    # Buffers and inverters of every kind, clock ones included
    signals = [pin for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    inputs = [pin for pin in signals if pin["direction"] == "INPUT"]
    outputs = [pin for pin in signals if pin["direction"] == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and "A" in lef["pins"] and "Y" in lef["pins"]


def m6_reserve(statements, units, x0, x1):
    # Height covered by M6 routing blockages that span the whole width
    height = 0.0
    for statement in statements:
        match = re.search(r"LAYER\s+M6\s.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.S)
        if not match:
            continue
        left, low, right, high = (int(v) / units for v in match.groups())
        if left <= x0 + 1e-3 and right >= x1 - 1e-3:
            height += high - low
    return height


def box_hits(box, area, slack=0.0):
    return box["x"] < area[2] - slack and box["x"] + box["w"] > area[0] + slack and \
        box["y"] < area[3] - slack and box["y"] + box["h"] > area[1] + slack


def allowed_sides(level, name, rules, widths):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
    if level == "tlb_fill" and base in BANK_BUSES:
        return BANK_SIDE[bit // max(1, widths.get(base, 4) // 4)]
    if level == "tlb_fill" and base in PORT_BUSES:
        return "N" if bit // max(1, widths.get(base, 8) // 8) < 4 else "S"
    for pattern, sides in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return sides
    raise Miss(f"no side rule for pin {name}")


def pin_edge(lef, orient):
    # Side of the macro's signal pins in its placed orientation
    size = lef["size"]
    xs = [x for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND") for x in pin["x"]]
    if not xs or size is None:
        return None
    west = all(x <= 0.5 for x in xs)
    east = all(x >= size[0] - 0.5 for x in xs)
    if not (west or east):
        return None
    mirrored = orient in ("FN", "S")
    side = "W" if west else "E"
    if mirrored:
        side = "E" if side == "W" else "W"
    return side


def read_pins(statements, units):
    pins = {}
    for statement in statements:
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {"x": int(place.group(1)) / units if place else None,
                      "y": int(place.group(2)) / units if place else None,
                      "layer": layer.group(1) if layer else None,
                      "use": use.group(1) if use else "SIGNAL"}
    return pins


def edge_of(pin, x0, y0, x1, y1):
    distances = {"W": abs(pin["x"] - x0), "E": abs(x1 - pin["x"]), "S": abs(pin["y"] - y0), "N": abs(y1 - pin["y"])}
    return min(distances, key=distances.get)


def client_order(pins):
    centres = {}
    for name, pin in pins.items():
        match = re.match(r"cli(\d)_", name)
        if match and pin["x"] is not None:
            centres.setdefault(int(match.group(1)), []).append(pin["x"])
    if sorted(centres) != list(range(8)):
        return False
    spans = {port: (min(xs), max(xs)) for port, xs in centres.items()}
    north = all(spans[p][1] < spans[p + 1][0] for p in range(3))
    south = all(spans[p][1] < spans[p + 1][0] for p in range(4, 7))
    return north and south


def check_chains(level, lefs, insts, nets, config, figure):
    # Connectivity from the DEF nets
    pin_net = {}
    net_pins = {}
    for statement in nets:
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        net = match.group(1)
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        net_pins[net] = members
        for inst, pin in members:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        return lefs[insts[inst]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN" or direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_root(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            nxt = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
            if nxt is None:
                return None
            net = nxt
        return None

    def through_buffers(net):
        # Nets reached through buffers and inverters that the flow added
        reached = [net]
        for current in reached:
            for inst, pin in net_pins.get(current, []):
                if inst == "PIN" or pin != "A" or len(reached) > 4096:
                    continue
                if single_input(lefs[insts[inst]["master"]]):
                    output = pin_net.get((inst, "Y"))
                    if output and output not in reached:
                        reached.append(output)
        return reached

    expected = config.get("SCAN_CHAINS", "").split()
    wanted = {expected[i]: int(expected[i + 1]) for i in range(0, len(expected) - 1, 2)}
    if not wanted:
        raise Miss("SCAN_CHAINS is not set")

    chains = []
    for inst, pin in [("PIN", p) for p in sorted({p for members in net_pins.values()
                                                   for i, p in members if i == "PIN"})]:
        if not re.match(r"scan_in\[\d+\]$", pin.replace("\\", "")):
            continue
        net = pin_net.get((inst, pin))
        flops = []
        seen = set()
        end = None
        while net is not None and net not in seen:
            seen.add(net)
            reach = through_buffers(net)
            sinks = [i for n in reach for i, p in net_pins.get(n, []) if i != "PIN" and p == "SI"
                     and insts.get(i, {}).get("master", "").startswith("SDF")]
            ports = [p for n in reach for i, p in net_pins.get(n, [])
                     if i == "PIN" and p.replace("\\", "").startswith("scan_out")]
            if ports:
                end = ports[0]
            if not sinks:
                break
            flops.append(sinks[0])
            net = pin_net.get((sinks[0], "QN"))
        if flops:
            chains.append({"in": pin, "out": end, "flops": flops})

    by_clock = {}
    mixed = 0
    synced = 0
    open_ends = 0
    for chain in chains:
        clocks = {clock_root(pin_net.get((flop, "CLK"))) for flop in chain["flops"]}
        if len(clocks) != 1 or None in clocks:
            mixed += 1
        else:
            clock = clocks.pop()
            by_clock[clock] = by_clock.get(clock, 0) + 1
        synced += sum(1 for flop in chain["flops"] if fnmatch.fnmatchcase(flop.replace("\\", ""), SYNC_PATTERN))
        if chain["out"] is None:
            open_ends += 1

    on_chain = {flop for chain in chains for flop in chain["flops"]}
    sequential = [n for n, i in insts.items() if re.match(r"(SDF|DFF)", i["master"])
                  and not fnmatch.fnmatchcase(n.replace("\\", ""), SYNC_PATTERN)]
    off_chain = [n for n in sequential if n not in on_chain]

    # Scan enable: a buffer tree, no net with more than the fanout limit
    tree_nets = through_buffers(pin_net.get(("PIN", "scan_en"), ""))
    fanout = max((len(net_pins.get(net, [])) - 1 for net in tree_nets), default=0)
    figure("scan_en_buffers", str(len(tree_nets) - 1), len(tree_nets) > 1, "tree from the port")
    figure("scan_en_max_fanout", str(fanout), 0 < fanout <= SCAN_EN_FANOUT, f"at most {SCAN_EN_FANOUT}")

    summary = ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items()))
    figure("chains", str(len(chains)), by_clock == wanted,
           f"{summary or 'none'}; wanted " + ", ".join(f"{c} {n}" for c, n in wanted.items()))
    figure("chain_length_max", str(max((len(c["flops"]) for c in chains), default=0)), bool(chains))
    figure("chains_mixing_clocks", str(mixed), mixed == 0)
    figure("chains_unterminated", str(open_ends), open_ends == 0, "each ends on scan_out")
    figure("synchronizer_flops_on_chains", str(synced), synced == 0, f"pattern {SYNC_PATTERN}")
    figure("flops_off_chains", str(len(off_chain)), not off_chain,
           f"of {len(sequential)}" + (f", first {off_chain[0]}" if off_chain else ""))


if __name__ == "__main__":
    sys.exit(main())
