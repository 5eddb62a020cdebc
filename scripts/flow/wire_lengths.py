# Routed length of every signal net on each routing layer, and its via cuts
# Run as: openroad -python -no_init -exit wire_lengths.py ODB OUT
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = {}
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    lengths["via"] = lengths.get("via", 0) + 1
                    continue
                layer = piece.layer.getName()
                width = min(shape.getDX(), shape.getDY())
                length = max(shape.getDX(), shape.getDY()) - width
                lengths[layer] = lengths.get(layer, 0.0) + max(length, 0) / unit
        print(net.getName(), " ".join(f"{key}={value:.3f}" for key, value in sorted(lengths.items())), file=out)
