#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines on the top's GDS (the kit's recommended rule TM2.bR)."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import own

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def load(args):
    import klayout.db as db

    layout = db.Layout()
    if args.def_file:
        # A DEF with its LEFs, to try the check before there is a GDS
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.map_file = str(own.need(own.FLOW_HOME / "platforms/ihp-sg13g2/sg13g2.map"))
        config.lef_files = [str(own.need(lef)) for lef in args.lef]
        config.read_lef_with_def = False
        layout.read(str(own.need(args.def_file)), options)
    else:
        layout.read(str(own.need(args.gds)))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise own.CheckFailed(f"{len(tops)} top cells, not one")
    return db, layout, tops[0]


def measure(args):
    db, layout, top = load(args)
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        raise own.CheckFailed(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in the layout")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        raise own.CheckFailed("the layout holds no TopMetal2 shape")
    inductor_layer = layout.find_layer(*INDUCTOR)
    if inductor_layer is not None:
        metal -= db.Region(top.begin_shapes_rec(inductor_layer))

    # Wide parts survive shrinking by half the width. Spaces under the limit
    # along more than the run length are found on all of TopMetal2, and a
    # pair counts where one of its edges lies on a wide part. A separation
    # check against the wide parts alone found nothing, since they overlap
    # the shapes that they come from.
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    close = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    pairs = [pair for pair in close.each()
             if not db.Edges([pair.first]).interacting(wide).is_empty()
             or not db.Edges([pair.second]).interacting(wide).is_empty()]
    return top.name, metal, wide, pairs, dbu


def write_bad(path):
    """Two 8 um TopMetal2 straps 4 um apart over 60 um, and a pair 6 um apart."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("own_tm2_bad")
    layer = layout.layer(*TOPMETAL2)
    for x in (0.0, 12.0, 40.0, 54.0):
        top.shapes(layer).insert(db.DBox(x, 0.0, x + 8.0, 60.0))
    layout.write(str(path))


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, default=own.ROOT / "build/top/results/ihp-sg13g2/srx_top/base/6_final.gds")
    parser.add_argument("--def-file", type=Path, help="try on a DEF and its LEFs instead of the GDS")
    parser.add_argument("--lef", type=Path, nargs="*", default=[])
    parser.add_argument("--negative", action="store_true", help="run on a layout drawn with one violation")
    parser.add_argument("--tag", default="")
    return parser.parse_args()


def body(args, out):
    if args.negative:
        args.gds = out / "tm2_bad.gds"
        write_bad(args.gds)
    name, metal, wide, pairs, dbu = measure(args)
    rows = []
    for pair in pairs[:20]:
        first, second = pair.first.bbox(), pair.second.bbox()
        space = pair.distance() * dbu
        rows.append([f"({first.left * dbu:.2f}, {first.bottom * dbu:.2f})", f"({second.left * dbu:.2f}, {second.bottom * dbu:.2f})",
                     f"{space:.2f}"])
    source = args.def_file or args.gds
    summary = (f"TopMetal2 of {name} in {source}: {metal.count()} shapes, {wide.count()} wider than {WIDE_UM} um; "
               f"{len(pairs)} places under {SPACE_UM} um along more than {RUN_UM} um")
    if rows:
        summary += "\n" + own.table(rows, ["first edge from", "second edge from", "space um"])
    return summary, not pairs


if __name__ == "__main__":
    arguments_given = arguments()
    own.main("tm2_spacing" + arguments_given.tag, lambda out: body(arguments_given, out))
