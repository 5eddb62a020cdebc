#!/usr/bin/env python3
"""Partition utilization: standard-cell area over the core less the SRAMs, and over the free rows."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import own

# The specification's 52% is for the final layout. The core is sized from
# the netlist before the tree, hold repair and antenna cells, which change
# the cell area by several percent from run to run, so a layout within
# 3 points (about 6% of the cell area) keeps the plan's floorplan.
TARGET = 52.0
TOLERANCE = 3.0
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap", "sg13g2_filler")


def measure(odb_path):
    """Runs inside openroad -python and prints OWN lines."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    area = lambda box: (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / unit / unit

    core = block.getCoreArea()
    macros, cells, physical, unplaced, boxes = [], 0.0, 0.0, 0, []
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / unit / unit
        if master.isBlock():
            outline = inst.getBBox()
            macros.append(area(outline))
            halo = inst.getHalo()
            box = [outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()]
            if halo is not None:
                box = [box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax()]
            boxes.append(box)
        elif master.getName().startswith(PHYSICAL):
            physical += size
        else:
            cells += size
            if not inst.isPlaced():
                unplaced += 1

    # Rows, less any part under a macro or its halo
    rows = 0.0
    for row in block.getRows():
        box = row.getBBox()
        rows += area(box)
        for left, bottom, right, top in boxes:
            width = min(box.xMax(), right) - max(box.xMin(), left)
            height = min(box.yMax(), top) - max(box.yMin(), bottom)
            if width > 0 and height > 0:
                rows -= width * height / unit / unit

    print(f"OWN core {area(core):.1f} macros {len(macros)} {sum(macros):.1f} cells {cells:.1f} "
          f"physical {physical:.1f} rows {rows:.1f} unplaced {unplaced}")
    print("OWN done")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, default=own.ROOT / "build/link/results/ihp-sg13g2/srx_link/base/6_final.odb")
    parser.add_argument("--target", type=float, default=TARGET, help="per cent (negative cases only)")
    parser.add_argument("--tag", default="")
    parser.add_argument("--measure", action="store_true", help=argparse.SUPPRESS)
    return parser.parse_args()


def body(args, out):
    odb_path = own.need(args.odb)
    log = out / "utilization.log"
    text = own.run(["openroad", "-python", "-no_init", "-exit", Path(__file__).resolve(), "--measure", "--odb", odb_path],
                   log, timeout=900)
    lines = own.own_lines(text, log)
    if len(lines) != 1 or len(lines[0]) != 13 or lines[0][0] != "core":
        raise own.CheckFailed(f"unparsed line in {log}")
    fields = lines[0]
    core, count, macros, cells = (own.number(fields[index], fields[index - 1]) for index in (1, 3, 4, 6))
    physical, rows, unplaced = own.number(fields[8], "physical"), own.number(fields[10], "rows"), int(fields[12])
    if count != 4:
        raise own.CheckFailed(f"{int(count)} macros in {odb_path}, not the partition's 4 SRAMs")
    if unplaced:
        raise own.CheckFailed(f"{unplaced} cells are not placed in {odb_path}")
    over_core = 100 * cells / (core - macros)
    over_rows = 100 * cells / rows
    passed = abs(over_core - args.target) <= TOLERANCE
    rows_table = [
        ["core less SRAMs", f"{core - macros:.0f}", f"{cells:.0f}", f"{over_core:.1f}",
         f"{args.target:.0f} +/- {TOLERANCE:.0f}", "pass" if passed else "FAIL"],
        ["free rows outside halos", f"{rows:.0f}", f"{cells:.0f}", f"{over_rows:.1f}", "reported", "-"],
    ]
    summary = (f"utilization of {odb_path}: core {core:.0f} um2, 4 SRAMs {macros:.0f} um2, "
               f"fill and decap {physical:.0f} um2 left out\n"
               + own.table(rows_table, ["over", "area um2", "cell area um2", "per cent", "target", "verdict"]))
    return summary, passed


if __name__ == "__main__":
    args = arguments()
    if args.measure:
        try:
            measure(args.odb)
        except Exception as error:
            print(f"OWN error {error!r}")
            sys.exit(2)
    else:
        own.main("utilization" + args.tag, lambda out: body(args, out))
