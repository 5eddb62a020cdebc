# TopMetal2 wide-line spacing (the kit's TM2.bR) on a srx_top database
# Run as: openroad -python -no_init -exit flow/srx_top/tm2_spacing.py --odb DB [--self-test]
import argparse
import sys

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def violations(rects):
    # Rectangles are (x0, y0, x1, y1) in um. A pair breaks the rule when one
    # is wider than 5 um, they face each other over more than 50 um and the
    # gap between them is under 5 um.
    found = []
    ordered = sorted(rects)
    for i, a in enumerate(ordered):
        for b in ordered[i + 1:]:
            if b[0] - a[2] >= SPACE_UM:
                break
            if min(a[2] - a[0], a[3] - a[1]) <= WIDE_UM and min(b[2] - b[0], b[3] - b[1]) <= WIDE_UM:
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2], 0.0)
            gap_y = max(b[1] - a[3], a[1] - b[3], 0.0)
            if gap_x > 0 and gap_y > 0:
                continue
            if gap_x == 0 and gap_y == 0:
                continue
            if gap_y > 0:
                run = min(a[2], b[2]) - max(a[0], b[0])
                gap = gap_y
            else:
                run = min(a[3], b[3]) - max(a[1], b[1])
                gap = gap_x
            if run > RUN_UM and gap < SPACE_UM:
                found.append((a, b, gap, run))
    return found


def merged(rects):
    # Abutting or overlapping pieces of one strap count as one line.
    rects = sorted(rects, key=lambda r: (r[1], r[3], r[0]))
    out = []
    for r in rects:
        if out and out[-1][1] == r[1] and out[-1][3] == r[3] and r[0] <= out[-1][2]:
            last = out.pop()
            out.append((last[0], last[1], max(last[2], r[2]), last[3]))
        else:
            out.append(r)
    rects = sorted(out, key=lambda r: (r[0], r[2], r[1]))
    out = []
    for r in rects:
        if out and out[-1][0] == r[0] and out[-1][2] == r[2] and r[1] <= out[-1][3]:
            last = out.pop()
            out.append((last[0], last[1], last[2], max(last[3], r[3])))
        else:
            out.append(r)
    return out


def layer_rects(block, layer_name):
    units = block.getDbUnitsPerMicron()
    rects = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                if box.getTechLayer().getName() == layer_name:
                    rects.append(tuple(v / units for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        wire = net.getWire()
        if wire is None:
            continue
        for box in wire.getShapes() if hasattr(wire, "getShapes") else []:
            if not box.isVia() and box.getTechLayer().getName() == layer_name:
                rects.append(tuple(v / units for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return rects


def self_test():
    # A 6 um line 4 um beside a 4 um strap over 100 um must fail, and the same
    # pair 5 um apart, or with a 40 um run, must pass.
    strap = (0.0, 0.0, 200.0, 4.0)
    cases = [
        ([strap, (0.0, 8.0, 100.0, 14.0)], 1),
        ([strap, (0.0, 9.0, 100.0, 15.0)], 0),
        ([strap, (0.0, 8.0, 40.0, 14.0)], 0),
        ([strap, (0.0, 9.0, 200.0, 13.0)], 0),
    ]
    failed = 0
    for rects, expected in cases:
        got = len(violations(rects))
        if (got > 0) != (expected > 0):
            print(f"self-test: {rects} gave {got} violations, expected {expected}")
            failed += 1
    print(f"tm2 self-test: {len(cases) - failed} of {len(cases)} cases as expected")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    rects = merged(layer_rects(block, args.layer))
    if not rects:
        print(f"tm2: no {args.layer} shapes in {args.odb}")
        return 1
    widest = max(min(r[2] - r[0], r[3] - r[1]) for r in rects)
    found = violations(rects)
    print(f"tm2: {len(rects)} {args.layer} lines, widest {widest:.2f} um, {len(found)} TM2.bR violations")
    for a, b, gap, run in found[:20]:
        print(f"  {a} and {b}: {gap:.2f} um apart over {run:.2f} um")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
