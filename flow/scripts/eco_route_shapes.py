"""Per-net wire shapes of a routed database, and which nets' shapes differ.

The ECO route repair (eco_route_repair.tcl) runs the detailed router over the
whole database, which writes some wires again with the same shapes (the clock
nets get their rule named in the wire), so wires are compared here by their
shapes: layer and box of each segment, via name and origin of each via.
"""

import hashlib
import sys


def net_shapes(net, odb):
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    return sorted(shapes)


def dump(database, output):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    with open(output, "w") as out:
        for net in block.getNets():
            if net.isSpecial():
                continue
            shapes = net_shapes(net, odb)
            length = net.getWire().getLength() if net.getWire() else 0
            digest = hashlib.sha1(repr(shapes).encode()).hexdigest()[:16]
            out.write(f"{net.getName()}\t{length}\t{len(shapes)}\t{digest}\n")


def read_records(path):
    records = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"eco_route_shapes: {path} line {number} is not a record: {line!r}")
            name, length, count, digest = fields
            records[name] = (int(length), int(count), digest)
    if not records:
        raise SystemExit(f"eco_route_shapes: {path} holds no net")
    return records


def compare(before_path, after_path, nets_path, changed_path):
    """Nets outside the list whose shapes changed go to changed_path. Status 1 when
    a net was added or removed, or a listed net is left without a wire."""
    before = read_records(before_path)
    after = read_records(after_path)
    with open(nets_path) as lines:
        listed = {line.strip() for line in lines if line.strip()}
    changed = sorted(name for name in after
                     if name not in listed and name in before and before[name][2] != after[name][2])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    unrouted = sorted(name for name in listed if name in after and before.get(name, (0,))[0] > 0
                      and after[name][0] == 0)
    dbu = 1000.0
    length_before = sum(before[name][0] for name in changed)
    length_after = sum(after[name][0] for name in changed)
    listed_before = sum(before[name][0] for name in listed if name in before)
    listed_after = sum(after[name][0] for name in listed if name in after)
    listed_changed = sum(1 for name in listed if name in after and name in before
                         and before[name][2] != after[name][2])
    print(f"nets routed by the stage: {len(listed)}, shapes changed by the repair: {listed_changed}, "
          f"wire length {listed_before / dbu:.3f} um before, {listed_after / dbu:.3f} um after")
    print(f"other nets: {len(after) - len(listed & after.keys())}, shapes changed by the repair: {len(changed)}, "
          f"wire length {length_before / dbu:.3f} um before, {length_after / dbu:.3f} um after, "
          f"added: {len(added)}, removed: {len(removed)}")
    for name in changed[:40]:
        print(f"  other net routed again: {name}")
    for name in added[:20]:
        print(f"  net added: {name}")
    for name in removed[:20]:
        print(f"  net removed: {name}")
    for name in unrouted[:20]:
        print(f"  net left without a wire: {name}")
    with open(changed_path, "w") as out:
        out.write("".join(f"{name}\n" for name in changed))
    return 1 if added or removed or unrouted else 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
        status = 0
    elif len(sys.argv) == 6 and sys.argv[1] == "compare":
        status = compare(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        raise SystemExit(f"usage: {sys.argv[0]} dump DB OUT | compare BEFORE AFTER NETS CHANGED")
    sys.exit(status)
