"""Copy every routed wire segment of the final database into the GDS.

The GDS is streamed from the DEF, and the DEF writer joins collinear segments
of a net into one path. Where such a path ends in a segment with no end
extension, the extension that the database gives the inner segment is lost, and
the GDS misses a few nanometres of wire that the router placed and checked.
Boxes of the database's own wire shapes close those gaps; everywhere else they
fall on shapes that are already there.

Run in two steps, because the database and the GDS need different Pythons:
    openroad -python gds_wires.py dump FINAL.odb WIRES.tsv
    $PYTHON_EXE gds_wires.py add FINAL.gds WIRES.tsv TOP OUT.gds
"""

import sys

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0),
          "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}


def dump(odb_path, tsv_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    count = 0
    with open(tsv_path, "w") as out:
        out.write(f"units\t{block.getDbUnitsPerMicron()}\n")
        for net in block.getNets():
            wire = net.getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    box = shape.shape
                    if box.isVia():
                        continue
                    layer = box.getTechLayer().getName()
                    if layer not in LAYERS:
                        raise SystemExit(f"wire on an unmapped layer {layer} in {net.getName()}")
                    out.write(f"{layer}\t{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}\n")
                    count += 1
    if count == 0:
        raise SystemExit("no wire shapes in the database")
    print(f"gds_wires: {count} wire shapes from {odb_path}")


def add(gds_path, tsv_path, top_name, out_path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"no cell {top_name} in {gds_path}")
    scale = None
    indexes = {name: layout.layer(*number) for name, number in LAYERS.items()}
    count = 0
    with open(tsv_path) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "units":
                scale = 1.0 / (float(fields[1]) * layout.dbu)
                continue
            if scale is None:
                raise SystemExit(f"{tsv_path} gives no database units")
            x0, y0, x1, y1 = (round(int(value) * scale) for value in fields[1:])
            top.shapes(indexes[fields[0]]).insert(kdb.Box(x0, y0, x1, y1))
            count += 1
    if count == 0:
        raise SystemExit(f"no wire shapes in {tsv_path}")
    layout.write(out_path)
    print(f"gds_wires: {count} wire shapes added to {gds_path}, written to {out_path}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "add":
        add(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
