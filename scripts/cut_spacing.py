#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cut_spacing.py
# Cut spacing between the top and its partitions
# ---------------------------------------------------------------------------
"""Counts pairs of via cuts closer than the rule, one cut the top's own and
one a partition's, over the whole die. Sign-off's rule deck draws only a
share of a large die's windows, and such a pair appears where the top's
router lands a via on a partition pin that already carries a cut of the
partition's own. Exits 1 on any pair, and 2 when the GDS can't be read or
holds no instance of a partition or no cut on a checked layer."""

import argparse
import sys

import klayout.db as db

# GDS layer, spacing in nm and metric of the ASAP7 deck's cut rules
RULES = {
    "V2": (25, 18, db.Metrics.Projection),
    "V3": (35, 18, db.Metrics.Projection),
    "V4": (45, 33, db.Metrics.Euclidian),
    "V5": (55, 33, db.Metrics.Euclidian),
}
BAND = 1.5


def fail(message):
    print(f"cut_spacing: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--cells", nargs="+", default=["tlb_bank", "tlb_fill"])
    parser.add_argument("--layers", nargs="+", default=list(RULES), choices=list(RULES))
    parser.add_argument("--show", type=int, default=5, help="pairs listed per instance and layer")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    for name in args.layers:
        options.layer_map.map(db.LayerInfo(RULES[name][0], 0), RULES[name][0])
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        fail(error)
    top = layout.top_cell()
    um = db.CplxTrans(layout.dbu)

    instances = [inst for inst in top.each_inst() if inst.cell.name in args.cells]
    if not instances:
        fail(f"no instance of {' '.join(args.cells)} in {top.name}")

    total = 0
    for name in args.layers:
        gds_layer, spacing, metric = RULES[name]
        layer = layout.find_layer(gds_layer, 0)
        if layer is None:
            fail(f"no {name} shapes in {args.gds}")
        # Only cuts near a partition's outline can meet the top's
        edges = {}
        for cell in {inst.cell for inst in instances}:
            outline = db.Region(cell.bbox())
            band = outline - outline.sized(-int(BAND / layout.dbu))
            edges[cell.name] = db.Region(cell.begin_shapes_rec(layer)) & band

        if all(region.is_empty() for region in edges.values()):
            fail(f"{name} has no cut at the partitions' edges")

        threshold = int(round(spacing * 0.001 / layout.dbu))
        found = 0
        for inst in instances:
            cuts = edges[inst.cell.name].transformed(inst.cplx_trans)
            window = inst.bbox().enlarged(int(BAND / layout.dbu), int(BAND / layout.dbu))
            own_shapes = db.RecursiveShapeIterator(layout, top, layer, window, True)
            for cell in args.cells:
                own_shapes.unselect_cells(cell)
            own = db.Region(own_shapes)
            found += own.count()
            pairs = list(own.separation_check(cuts, threshold, False, metric).each())
            total += len(pairs)
            print(f"{name} {spacing} nm  {inst.cell.name} {inst.dcplx_trans}: "
                  f"{len(pairs)} pairs of {own.count()} top and {cuts.count()} partition cuts")
            for pair in pairs[:args.show]:
                first = pair.first.bbox().transformed(um)
                second = pair.second.bbox().transformed(um)
                print(f"    top {first}  partition {second}  {pair.distance() * layout.dbu * 1000:.0f} nm")
        if not found:
            fail(f"no {name} cut of the top near a partition")

    print(f"cut_spacing: {total} pairs under the cut spacing")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
