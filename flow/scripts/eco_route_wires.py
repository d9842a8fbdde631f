"""Per-net wire and guide records of a routed database, and their comparison."""

import hashlib
import sys


def wire_text(wire):
    # The raw opcodes and words of the wire: every path, point, via, patch and
    # pin connection, with their ids, exactly as stored
    count = wire.length()
    opcodes = [wire.getOpcode(index) for index in range(count)]
    words = [wire.getData(index) for index in range(count)]
    return f"{opcodes}{words}"


def dump(database, output):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    with open(output, "w") as out:
        for net in block.getNets():
            if net.isSpecial():
                continue
            wire = net.getWire()
            text = wire_text(wire) if wire else ""
            length = wire.getLength() if wire else 0
            guides = sorted(
                (guide.getLayer().getName(), guide.getBox().xMin(), guide.getBox().yMin(),
                 guide.getBox().xMax(), guide.getBox().yMax())
                for guide in net.getGuides())
            wire_hash = hashlib.sha1(text.encode()).hexdigest()[:16]
            guide_hash = hashlib.sha1(repr(guides).encode()).hexdigest()[:16]
            out.write(f"{net.getName()}\t{length}\t{wire_hash}\t{guide_hash}\n")


def read_records(path):
    records = {}
    with open(path) as lines:
        for line in lines:
            name, length, wire_hash, guide_hash = line.rstrip("\n").split("\t")
            records[name] = (int(length), wire_hash, guide_hash)
    return records


def compare(before_path, after_path, nets_path):
    before = read_records(before_path)
    after = read_records(after_path)
    with open(nets_path) as lines:
        listed = {line.strip() for line in lines if line.strip()}
    wires_changed = sorted(name for name in after
                           if name not in listed and name in before
                           and before[name][1] != after[name][1])
    guides_changed = sorted(name for name in after
                            if name not in listed and name in before
                            and before[name][2] != after[name][2])
    added = sorted(name for name in after if name not in before and name not in listed)
    removed = sorted(name for name in before if name not in after)
    unrouted = sorted(name for name in listed if name in after and after[name][0] == 0)
    missing = sorted(name for name in listed if name not in after)
    length_before = sum(before[name][0] for name in listed if name in before)
    length_after = sum(after[name][0] for name in listed if name in after)
    dbu = 1000.0
    print(f"listed nets: {len(listed)}, routed after: {len(listed) - len(unrouted) - len(missing)}")
    print(f"listed wire length: {length_before / dbu:.3f} um before, {length_after / dbu:.3f} um after, "
          f"change {(length_after - length_before) / dbu:+.3f} um")
    print(f"other nets: {len(after) - len(listed & after.keys())}, wires changed: {len(wires_changed)}, "
          f"guides changed: {len(guides_changed)}, added: {len(added)}, removed: {len(removed)}")
    for name in wires_changed[:20]:
        print(f"  wire changed: {name}")
    for name in (unrouted + missing)[:20]:
        print(f"  listed net not routed: {name}")
    return 1 if wires_changed or added or removed or unrouted or missing else 0


def over_cells(database, cells_path, nets_path, output):
    """Held nets with a shape on M1, V1 or M2 over a new cell, which would leave its pins no access."""
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    bucket = 2000
    boxes = {}
    with open(cells_path) as lines:
        for line in lines:
            name = line.split("}")[0].lstrip("{").strip() if line.startswith("{") else line.split()[0]
            inst = block.findInst(name)
            if inst is None:
                raise SystemExit(f"eco_route: no cell {name}")
            box = inst.getBBox()
            area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for bx in range(area[0] // bucket, area[2] // bucket + 1):
                for by in range(area[1] // bucket, area[3] // bucket + 1):
                    boxes.setdefault((bx, by), []).append(area)
    with open(nets_path) as lines:
        listed = {line.strip() for line in lines if line.strip()}
    found = []
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getName() in listed or net.getWire() is None:
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(net.getWire())
        hit = False
        while not hit and iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                layer = shape.getTechLayer()
                if shape.isVia():
                    via = shape.getTechVia()
                    layer = via.getBottomLayer() if via is not None else None
                if layer is None or layer.getRoutingLevel() > 2:
                    continue
                x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                for bx in range(x1 // bucket, x2 // bucket + 1):
                    for by in range(y1 // bucket, y2 // bucket + 1):
                        for area in boxes.get((bx, by), []):
                            if x1 < area[2] and x2 > area[0] and y1 < area[3] and y2 > area[1]:
                                hit = True
        if hit:
            found.append(net.getName())
    with open(output, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(found)))
    print(f"held nets over new cells: {len(found)}")


if __name__ == "__main__":
    if sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
        status = 0
    elif sys.argv[1] == "over":
        over_cells(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
        status = 0
    elif sys.argv[1] == "compare":
        status = compare(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        raise SystemExit(f"unknown action {sys.argv[1]}")
    sys.exit(status)
