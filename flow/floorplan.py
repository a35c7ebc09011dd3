#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan.py
# Die, core, macro and M6 reserve for each level
# ---------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Grid
SITE_W = 0.054
ROW_H = 0.270
M4_PITCH = 0.048
MACRO_Y_GRID = 0.048
M6_PITCH = 0.064
DBU = 1000

# Targets
UTILIZATION = {"tlb_bank": 0.52, "tlb_fill": 0.54}
DIE_GOAL = {"tlb_bank": 8530.0, "tlb_fill": 13470.0}
BANK_ASPECT = 116.0 / 83.5
TOP_ASPECT = 1.6
# The partitions were fitted to the top's power grid with their west edge
# at 21.708 um. Wider west and east strips move them by whole pitches of
# that grid, so that the partitions' pins and the straps keep their places.
GRID_PITCH = 5.4
GRID_ANCHOR = 21.708
CHANNEL = 12.0
STRIP = 10.0
# The north and south strips hold the port registers and the response
# crossbar, and carry the buses that cross the spine: at 16 um their
# horizontal layers overflowed at global route once the port registers
# joined them (1,995 and 3,028 gcell edges)
EDGE_STRIP = 24.0
CORE_INSET = 1.08

# Share of each slice of the fill's height kept free on M6 for the top
FILL_BAND_SHARE = 0.5

# Macro spacing inside a partition
PIN_CHANNEL = 10.0
BACK_GAP = 6.0

# Scan twins that replace the flops after the floorplan
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
             "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist_cells(path, top):
    # Leaf instances of the top module only
    text = Path(path).read_text()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit(f"floorplan: module {top} not found in {path}")
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "module", "logic"}
    for cell, _ in pattern.findall(match.group(1)):
        if cell not in keywords:
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def cell_areas(counts, sizes, macro_names):
    std_area = 0.0
    macro_area = 0.0
    missing = []
    for cell, count in counts.items():
        if cell in macro_names:
            width, height = sizes[cell]
            macro_area += width * height * count
            continue
        stem, _, suffix = cell.partition("_ASAP7")
        twin = SCAN_TWIN.get(stem)
        master = f"{twin}_ASAP7{suffix}" if twin else cell
        if master not in sizes:
            missing.append(cell)
            continue
        width, height = sizes[master]
        std_area += width * height * count
    return std_area, macro_area, missing


def top_size(bank_w, bank_h, fill_w):
    return 2 * (STRIP + bank_w + CHANNEL) + fill_w, 2 * STRIP + 2 * bank_h + CHANNEL


def bank_height_for_top(bank_core, fill_core):
    # Bank core height that gives the top its aspect, once the fill is sized
    # to span two banks and the channel between them
    low, high = 40.0, 200.0
    for _ in range(60):
        core_h = (low + high) / 2
        bank_w = bank_core / core_h + 2 * CORE_INSET
        bank_h = core_h + 2 * CORE_INSET
        fill_h = 2 * bank_h + CHANNEL - 2 * CORE_INSET
        fill_w = fill_core / fill_h + 2 * CORE_INSET
        width, height = top_size(bank_w, bank_h, fill_w)
        if width / height > TOP_ASPECT:
            low = core_h
        else:
            high = core_h
    return core_h


def m6_bands(y0, height, count=3, share=1.0 / 3.0):
    # A share of the height, in bands centred on equal slices
    slice_h = height / count
    band_h = slice_h * share
    bands = []
    for index in range(count):
        centre = y0 + slice_h * (index + 0.5)
        bands.append((round(centre - band_h / 2, 3), round(centre + band_h / 2, 3)))
    return bands


def bank_macros(core, sizes):
    # Facing pairs along the north and south edges. Each pair shares one pin
    # channel that opens onto the middle band, where the compare logic sits.
    x0, y0, x1, y1 = core
    ram_w, ram_h = sizes["fakeram7_128x64"]
    rf_w, rf_h = sizes["fakeregfile_128x64"]
    north_ram = snap(y1 - ram_h, ROW_H)
    north_rf = snap(y1 - rf_h, ROW_H)
    pair_ram = 2 * ram_w + PIN_CHANNEL
    x_rf = x0 + pair_ram + BACK_GAP
    places = [
        ("data", 0, x0, north_ram, "MY"),
        ("data", 1, x0 + ram_w + PIN_CHANNEL, north_ram, "R0"),
        ("data", 2, x0, y0, "MY"),
        ("data", 3, x0 + ram_w + PIN_CHANNEL, y0, "R0"),
        ("tag", 0, x_rf, north_rf, "MY"),
        ("tag", 1, x_rf + rf_w + PIN_CHANNEL, north_rf, "R0"),
        ("offset", 0, x_rf, y0, "MY"),
    ]
    return snap_places(places, core)


def snap_places(places, core):
    # Macro pins sit on M4 tracks, so y snaps to the M4 pitch, inward
    snapped = []
    for group, index, x, y, orient in places:
        up = y < (core[1] + core[3]) / 2
        snapped.append((group, index, snap(x, SITE_W, up=x < (core[0] + core[2]) / 2),
                        snap(y, MACRO_Y_GRID, up=up), orient))
    return snapped


def fill_macros(core, sizes, bank_height):
    # One allocator copy at each side of the spine, centred on its bank
    x0, y0, x1, y1 = core
    width, height = sizes["fakeram7_256x32"]
    south_mid = y0 + bank_height / 2
    north_mid = y1 - bank_height / 2
    places = [
        ("alloc", 0, x0, north_mid - height / 2, "MY"),
        ("alloc", 1, x1 - width, north_mid - height / 2, "R0"),
        ("alloc", 2, x0, south_mid - height / 2, "MY"),
        ("alloc", 3, x1 - width, south_mid - height / 2, "R0"),
    ]
    return snap_places(places, core)


def write_floorplan_tcl(path, level, die, core):
    lines = [
        "# " + "-" * 75,
        "# floorplan.tcl",
        f"# Die and core of {level}, written by floorplan.py",
        "# " + "-" * 75,
        "",
        "set ::env(DIE_AREA)  {%.3f %.3f %.3f %.3f}" % die,
        "set ::env(CORE_AREA) {%.3f %.3f %.3f %.3f}" % core,
        "",
    ]
    Path(path).write_text("\n".join(lines))


MACRO_QUERY = """\
# Macros by master, in instance-name order
proc macros_of {master {pattern *}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
"""


def write_bank_macros(path, places):
    lines = ["# " + "-" * 75, "# macros.tcl", "# Bank macro placement, written by floorplan.py",
             "# " + "-" * 75, "", MACRO_QUERY,
             "set data    [macros_of fakeram7_128x64]",
             "set offset  [lsort -unique [concat [macros_of fakeregfile_128x64 *ofs*] [macros_of fakeregfile_128x64 *offset*]]]",
             "set tag     {}",
             "foreach name [macros_of fakeregfile_128x64] {",
             "  if {[lsearch -exact $offset $name] < 0} { lappend tag $name }",
             "}",
             "if {[llength $offset] == 0} {",
             "  set offset [list [lindex $tag end]]",
             "  set tag    [lrange $tag 0 end-1]",
             "}",
             "if {[llength $data] != 4 || [llength $tag] != 2 || [llength $offset] != 1} {",
             "  error \"bank macros: expected 4 data, 2 tag, 1 offset\"",
             "}",
             ""]
    lines += place_lines(places)
    Path(path).write_text("\n".join(lines) + "\n")


def write_fill_macros(path, places):
    lines = ["# " + "-" * 75, "# macros.tcl", "# Fill macro placement, written by floorplan.py",
             "# " + "-" * 75, "", MACRO_QUERY,
             "set alloc [macros_of fakeram7_256x32]",
             "if {[llength $alloc] != 4} { error \"fill macros: expected 4 allocator copies\" }",
             ""]
    lines += place_lines(places)
    Path(path).write_text("\n".join(lines) + "\n")


def place_lines(places):
    lines = ["# Placement, pin edge toward the logic"]
    for group, index, x, y, orient in places:
        lines.append("place_macro -macro_name [lindex $%-6s %d] -location {%8.3f %8.3f} -orientation %s"
                     % (group, index, x, y, orient))
    return lines


def write_bands_tcl(path, level, x0, x1, bands):
    lines = ["# " + "-" * 75, "# bands.tcl", f"# M6 reserve of {level} for the top's buses",
             "# " + "-" * 75, "",
             "set block [ord::get_db_block]",
             "set m6    [[ord::get_db_tech] findLayer M6]",
             "set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]",
             ""]
    for low, high in bands:
        lines.append("odb::dbObstruction_create $block $m6 [expr {round(%.3f * $dbu)}] [expr {round(%.3f * $dbu)}] "
                     "[expr {round(%.3f * $dbu)}] [expr {round(%.3f * $dbu)}]" % (x0, low, x1, high))
    Path(path).write_text("\n".join(lines) + "\n")


def read_widths(package):
    widths = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", Path(package).read_text()):
        widths[name] = int(value)
    return widths


def track_report(widths, bank, fill, die):
    # Crossbar signals that cross the spine, each way: requests from the two
    # ports of each edge on the other side, then the two banks' stage-A words.
    # The fill spans both banks, so only its M6 bands and the edge strips
    # carry them across.
    request = widths["REQ_W"] + 1
    response = widths["RSP_W"] + widths["PORT_W"] + 1
    ports_per_side = widths["NUM_PORTS"] // 2
    banks_per_side = widths["NUM_BANKS"] // 2
    demand = 2 * (ports_per_side * request + banks_per_side * response)
    bands = sum(high - low for low, high in fill["bands"])
    rows = [
        ("M6 bands over the fill", "M6", bands, int(bands / M6_PITCH)),
        ("north strip", "M4+M6", EDGE_STRIP, int(EDGE_STRIP / M4_PITCH) + int(EDGE_STRIP / M6_PITCH)),
        ("south strip", "M4+M6", EDGE_STRIP, int(EDGE_STRIP / M4_PITCH) + int(EDGE_STRIP / M6_PITCH)),
    ]
    supply = sum(row[3] for row in rows)
    lines = ["Crossbar tracks across the spine",
             f"  demand: {demand} signals ({2 * ports_per_side} requests of {request}, "
             f"{2 * banks_per_side} bank words of {response})",
             "  %-24s %-6s %9s %7s" % ("band or strip", "layer", "width_um", "tracks")]
    for name, layer, width, tracks in rows:
        lines.append("  %-24s %-6s %9.1f %7d" % (name, layer, width, tracks))
    lines.append("  %-24s %-6s %9s %7d" % ("supply", "", "", supply))
    lines.append("  use %.0f%%" % (100.0 * demand / supply))
    return "\n".join(lines) + "\n", demand, supply


def main():
    parser = argparse.ArgumentParser(description="Floorplan of one level")
    parser.add_argument("--level", required=True, choices=["tlb_bank", "tlb_fill", "wooler_tlb"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--package", default="rtl/tlb_pkg.sv")
    parser.add_argument("--bank", help="floorplan.json of the bank")
    parser.add_argument("--fill", help="floorplan.json of the fill")
    parser.add_argument("--fill-netlist", help="fill netlist, to shape the bank for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sizes = read_lef_sizes(args.lef)
    macro_names = {"fakeram7_128x64", "fakeregfile_128x64", "fakeram7_256x32", "tlb_bank", "tlb_fill"}
    counts = read_netlist_cells(args.netlist, args.level)
    std_area, macro_area, missing = cell_areas(counts, sizes, macro_names)
    if missing:
        sys.exit("floorplan: no LEF size for " + ", ".join(sorted(set(missing))[:10]))

    report = [f"Floorplan of {args.level}",
              "  standard cells %10.1f um2 (flops counted as scan flops)" % std_area,
              "  macros         %10.1f um2" % macro_area]

    if args.level in UTILIZATION:
        target = UTILIZATION[args.level]
        core_area = (std_area + macro_area) / target
        if args.level == "tlb_bank" and args.fill_netlist:
            fill_std, fill_macro, missing = cell_areas(read_netlist_cells(args.fill_netlist, "tlb_fill"),
                                                       sizes, macro_names)
            if missing:
                sys.exit("floorplan: no LEF size for " + ", ".join(sorted(set(missing))[:10]))
            fill_core = (fill_std + fill_macro) / UTILIZATION["tlb_fill"]
            core_h = snap(bank_height_for_top(core_area, fill_core), ROW_H, up=True)
            report.append("  shaped for a top of %.1f:1 with a fill of %.1f um2" % (TOP_ASPECT, fill_core))
        elif args.level == "tlb_bank":
            core_h = snap(math.sqrt(core_area / BANK_ASPECT), ROW_H, up=True)
        else:
            bank = json.loads(Path(args.bank).read_text()) if args.bank else None
            bank_h = bank["die"][3] if bank else 83.5
            core_h = snap(2 * bank_h + CHANNEL - 2 * CORE_INSET, ROW_H)
        # Nearest site column, so that the utilization lands within half a
        # column of its target. Rounded up, the refill copies' 2 um2 of
        # cells cost the fill a whole column (top-44).
        core_w = round(round(core_area / core_h / SITE_W) * SITE_W, 4)

        # A column less where the nearest one would pass the die area goal:
        # the fill's netlist of a new build machine put 13,470.9 um2 against
        # 13,470, at 53.98% of the core, and 54.02% with a column less.
        if (core_w + 2 * CORE_INSET) * (core_h + 2 * CORE_INSET) > DIE_GOAL[args.level]:
            core_w = round(core_w - SITE_W, 4)
        core = (CORE_INSET, CORE_INSET, CORE_INSET + core_w, CORE_INSET + core_h)
        die = (0.0, 0.0, round(core_w + 2 * CORE_INSET, 3), round(core_h + 2 * CORE_INSET, 3))
        if args.level == "tlb_bank":
            places = bank_macros(core, sizes)
            write_bank_macros(out / "macros.tcl", places)
            bands = m6_bands(0.0, die[3])
        else:
            places = fill_macros(core, sizes, bank_h if bank else 83.5)
            write_fill_macros(out / "macros.tcl", places)
            # The banks' bands continue across the spine, widened to half of
            # each slice, and a third of the span beside the channel between
            # the banks is kept as well. At a third, the buses that cross the
            # spine wove between the bands on M7 and ran up to 216 um for
            # 80 um across (top-41).
            half = (die[3] - CHANNEL) / 2
            middle = (round(half + CHANNEL / 3, 3), round(half + 2 * CHANNEL / 3, 3))
            bands = (m6_bands(0.0, half, share=FILL_BAND_SHARE) + [middle]
                     + m6_bands(half + CHANNEL, half, share=FILL_BAND_SHARE))
        write_bands_tcl(out / "bands.tcl", args.level, die[0], die[2], bands)
        utilization = (std_area + macro_area) / (core_w * core_h)
        report += ["  core           %7.3f x %7.3f um, %.1f um2" % (core_w, core_h, core_w * core_h),
                   "  die            %7.3f x %7.3f um" % (die[2], die[3]),
                   "  utilization    %10.1f %% (target %.0f %%)" % (100 * utilization, 100 * target),
                   "  M6 reserve     %10.1f um of %.1f" % (sum(h - l for l, h in bands), die[3])]
        for group, index, x, y, orient in places:
            report.append("  macro %-7s %d at (%7.3f, %7.3f) %s" % (group, index, x, y, orient))
        result = {"level": args.level, "die": die, "core": core, "std_area": std_area,
                  "macro_area": macro_area, "utilization": utilization, "target": target,
                  "bands": bands, "macros": places}
    else:
        bank = json.loads(Path(args.bank).read_text())
        fill = json.loads(Path(args.fill).read_text())
        bank_w, bank_h = bank["die"][2], bank["die"][3]
        fill_w, fill_h = fill["die"][2], fill["die"][3]
        # The north and south strips carry the response words and the
        # request heads along the edges and over the spine, so they are wider
        # than the strips the bank was shaped for. The west and east strips
        # take up the width that gives the aspect.
        height = 2 * EDGE_STRIP + 2 * bank_h + CHANNEL
        inner_w = 2 * (bank_w + CHANNEL) + fill_w
        side = max(STRIP, (TOP_ASPECT * height - inner_w) / 2)
        side = GRID_ANCHOR + round((side - GRID_ANCHOR) / GRID_PITCH) * GRID_PITCH
        die_w = snap(inner_w + 2 * side, SITE_W, up=True)
        die_h = snap(max(height, fill_h + 2 * EDGE_STRIP), ROW_H, up=True)
        die = (0.0, 0.0, die_w, die_h)
        core = (CORE_INSET, CORE_INSET, snap(die_w - CORE_INSET, SITE_W), snap(die_h - CORE_INSET, ROW_H))
        # Macro placement moves a partition onto its pins' track grid, by up
        # to 0.072 um, so the channels are drawn 0.1 um narrower than the limit
        x_west = snap(side, SITE_W)
        x_fill = snap(x_west + bank_w + CHANNEL - 0.1, SITE_W)
        x_east = snap(x_fill + fill_w + CHANNEL - 0.1, SITE_W)
        y_south = snap(EDGE_STRIP, ROW_H)
        y_north = snap(y_south + bank_h + CHANNEL, ROW_H)
        places = [("bank", 0, x_west, y_north, "R0"),
                  ("bank", 1, x_east, y_north, "MY"),
                  ("bank", 2, x_west, y_south, "MX"),
                  ("bank", 3, x_east, y_south, "R180"),
                  ("fill", 0, x_fill, y_south, "R0")]
        lines = ["# " + "-" * 75, "# macros.tcl", "# Partition placement, written by floorplan.py",
                 "# " + "-" * 75, "", MACRO_QUERY,
                 "set bank [macros_of tlb_bank]",
                 "set fill [macros_of tlb_fill]",
                 "if {[llength $bank] != 4 || [llength $fill] != 1} { error \"top: expected 4 banks, 1 fill\" }",
                 ""] + place_lines(places)
        (out / "macros.tcl").write_text("\n".join(lines) + "\n")
        top_area = (core[2] - core[0]) * (core[3] - core[1])
        part_area = 4 * bank_w * bank_h + fill_w * fill_h
        own = top_area - part_area
        tracks, demand, supply = track_report(read_widths(args.package), bank, fill, die)
        report += ["  die            %7.3f x %7.3f um, aspect %.2f:1" % (die_w, die_h, die_w / die_h),
                   "  partitions     %10.1f um2" % part_area,
                   "  own cells      %10.1f um2 in %.1f um2 of strips and channels (%.1f %%)"
                   % (std_area, own, 100 * std_area / own)]
        for group, index, x, y, orient in places:
            report.append("  %-5s %d at (%7.3f, %7.3f) %s" % (group, index, x, y, orient))
        report.append(tracks)
        write_bands_tcl(out / "bands.tcl", args.level, 0.0, 0.0, [])
        result = {"level": args.level, "die": die, "core": core, "std_area": std_area,
                  "macro_area": part_area, "utilization": (std_area + part_area) / top_area,
                  "target": None, "bands": [], "macros": places,
                  "tracks": {"demand": demand, "supply": supply}}

    write_floorplan_tcl(out / "floorplan.tcl", args.level, die, core)
    (out / "floorplan.json").write_text(json.dumps(result, indent=1) + "\n")
    (out / "floorplan.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
