"""Pin table of a bch_decoder database by side and layer, as reStructuredText; runs under openroad -python."""

import argparse
import collections
import os
import re
import sys

SIDES = ("west", "south", "east", "north")
SUPPLY_TYPES = ("POWER", "GROUND")


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def load_block(path):
    import odb

    # The odb reader aborts on a missing file instead of raising
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def side_of(box, die):
    touching = {
        "west": box.xMin() == die.xMin(),
        "east": box.xMax() == die.xMax(),
        "south": box.yMin() == die.yMin(),
        "north": box.yMax() == die.yMax(),
    }
    sides = [side for side in SIDES if touching[side]]
    return sides[0] if len(sides) == 1 else None


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", help="routed database (6_final.odb)")
    parser.add_argument("--pins", action="store_true", help="one row a pin instead of one a port")
    arguments = parser.parse_args()

    block = load_block(arguments.db)
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Signal pins by side, layer and port
    groups = collections.defaultdict(list)
    supplies = collections.defaultdict(list)
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"port {name} has no pin shape")
        if bterm.getSigType() in SUPPLY_TYPES:
            for box in boxes:
                supplies[(name, box.getTechLayer().getName())].append(box)
            continue
        if len(boxes) != 1:
            fail(f"port {name} has {len(boxes)} pin shapes, not one")
        box = boxes[0]
        side = side_of(box, die)
        if side is None:
            fail(f"port {name} does not sit on exactly one die edge")
        along = (box.yMin() + box.yMax()) / 2 if side in ("west", "east") else (box.xMin() + box.xMax()) / 2
        size = f"{(box.xMax() - box.xMin()) / micron:.3f} x {(box.yMax() - box.yMin()) / micron:.3f}"
        groups[(side, box.getTechLayer().getName(), name.split("[")[0])].append(
            (along / micron, bit_of(name), bterm.getIoType(), size))
    if not groups:
        fail("the block has no signal pins")
    if not supplies:
        fail("the block has no supply pins")

    rows = []
    ordered = sorted(groups.items(), key=lambda item: (SIDES.index(item[0][0]), min(pin[0] for pin in item[1])))
    for (side, layer, port), pins in ordered:
        pins.sort()
        directions = sorted({str(pin[2]).lower() for pin in pins})
        sizes = sorted({pin[3] for pin in pins})
        bits = [pin[1] for pin in pins if pin[1] is not None]
        if arguments.pins:
            for along, bit, direction, size in pins:
                name = port if bit is None else f"{port}[{bit}]"
                rows.append([side, layer, name, str(direction).lower(), 1, f"{along:.3f}", size])
            continue
        rows.append([side, layer, f"{port}[{max(bits)}:{min(bits)}]" if bits else port, "/".join(directions),
                     len(pins), f"{pins[0][0]:.3f}" if len(pins) == 1 else f"{pins[0][0]:.3f} to {pins[-1][0]:.3f}",
                     " ".join(sizes)])
    if arguments.pins:
        rows.sort(key=lambda row: (SIDES.index(row[0]), float(row[5])))

    supply_rows = []
    for (name, layer), boxes in sorted(supplies.items()):
        vertical = all(box.yMax() - box.yMin() > box.xMax() - box.xMin() for box in boxes)
        boxes.sort(key=lambda box: box.xMin() if vertical else box.yMin())
        centres = [((box.xMin() + box.xMax()) / 2 if vertical else (box.yMin() + box.yMax()) / 2) / micron for box in boxes]
        steps = sorted({round(high - low, 3) for low, high in zip(centres, centres[1:])})
        first = boxes[0]
        supply_rows.append([name, layer, len(boxes), "north-south" if vertical else "east-west",
                            f"{(first.xMax() - first.xMin() if vertical else first.yMax() - first.yMin()) / micron:.3f}",
                            f"{centres[0]:.3f} to {centres[-1]:.3f}", "/".join(f"{step:.3f}" for step in steps),
                            f"{(first.yMin() if vertical else first.xMin()) / micron:.3f} to "
                            f"{(first.yMax() if vertical else first.xMax()) / micron:.3f}"])

    print(f".. generated by flow/scripts/pin_table.py from {arguments.db}")
    print()
    print(f"Die {die.xMax() / micron - die.xMin() / micron:.3f} x {die.yMax() / micron - die.yMin() / micron:.3f} um. "
          "Positions are pin centres in um from the die's south-west corner, along the edge.")
    print()
    print(table(["side", "layer", "port", "dir", "pins", "position", "pin size"], rows))
    print()
    print(table(["supply", "layer", "straps", "direction", "width", "centres", "pitch", "extent"], supply_rows))


if __name__ == "__main__":
    main()
