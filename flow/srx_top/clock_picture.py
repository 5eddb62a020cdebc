# Picture of the pclk and aclk trees of srx_top over its floorplan
# Run as: openroad -python -no_init -exit clock_picture.py ODB PNG
# pclk blue, aclk red, the die and the partitions in grey
import struct
import sys
import zlib

import odb

WIDTH = 1800
COLOURS = {"pclk": (31, 79, 216), "aclk": (216, 31, 31)}
OUTLINE = (128, 128, 128)
PASSING = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv", "sg13g2_lgcp", "sg13g2_slgcp")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1


pixels = bytearray(b"\xff" * (WIDTH * height * 3))


def fill(box, colour, outline=False):
    """Paint a database rectangle, or only its edges"""
    x0 = max(0, int((box[0] - die.xMin()) * scale))
    x1 = min(WIDTH - 1, int((box[2] - die.xMin()) * scale))
    y0 = max(0, height - 1 - int((box[3] - die.yMin()) * scale))
    y1 = min(height - 1, height - 1 - int((box[1] - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if outline and x0 < x < x1 and y0 < y < y1:
                continue
            offset = (y * WIDTH + x) * 3
            pixels[offset:offset + 3] = bytes(colour)


# Each clock's nets, from its port through buffers, delay cells and gates
trees = {}
for clock in COLOURS:
    seen = set()
    queue = [block.findNet(clock)]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith(PASSING):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
    trees[clock] = seen

fill((die.xMin(), die.yMin(), die.xMax(), die.yMax()), OUTLINE, outline=True)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), OUTLINE, outline=True)
drawn = {}
for clock, names in trees.items():
    count = 0
    for name in sorted(names):
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                fill((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), COLOURS[clock])
                count += 1
    drawn[clock] = (len(names), count)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + bytes(pixels[y * WIDTH * 3:(y + 1) * WIDTH * 3]) for y in range(height))
with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
for clock, (nets, shapes) in drawn.items():
    print(f"clock picture: {clock} {nets} nets, {shapes} wire shapes")
