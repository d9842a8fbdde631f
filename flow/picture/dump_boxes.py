# Instance boxes of a database by unit, for the layout picture (openroad -python)
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

database_path, output_path = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def box_um(box):
    return [box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron]


def recorded_box(name):
    prop = odb.dbStringProperty.find(block, name)
    if prop is None:
        sys.exit(f"dump_boxes: the database records no {name}")
    return [float(value) for value in prop.getValue().split()]


# Cells and macros
cells = []
macros = []
unit_of = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    name = inst.getName()
    if master.isBlock():
        macros.append({"name": name, "master": master.getName(), "box": box_um(inst.getBBox())})
        continue
    cells.append(inst)

    # Registers, clock gates and their clock buffers keep the hierarchical
    # name of their unit. The flattened logic between them is named by number
    # (_012345_, hold123, place45, net67) and gets its unit further down.
    match = re.search(r"(u_\w+?)\.", name)
    if match:
        unit_of[name] = match.group(1)
    elif not re.fullmatch(r"_\d+_|(hold|place|rebuffer|split|wire|clkload|input|output)\d+|clkbuf_.*|delay.*", name):
        unit_of[name] = "top"

# Unit of the flattened logic: each round, a cell with no unit takes the most
# common unit among its neighbours that have one. Clock nets and nets of more
# than 32 pins (scan enable, resets and other broadcasts) are left out, because
# they join every unit.
neighbours = {}
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    pins = net.getITerms()
    if len(pins) < 2 or len(pins) > 32:
        continue
    names = [pin.getInst().getName() for pin in pins]
    for name in names:
        neighbours.setdefault(name, set()).update(names)

open_cells = [inst.getName() for inst in cells if inst.getName() not in unit_of]
while open_cells:
    found = {}
    for name in open_cells:
        votes = {}
        for other in neighbours.get(name, ()):
            unit = unit_of.get(other)
            if unit is not None:
                votes[unit] = votes.get(unit, 0) + 1
        if votes:
            found[name] = max(sorted(votes), key=votes.get)
    if not found:
        break
    unit_of.update(found)
    open_cells = [name for name in open_cells if name not in found]

# Cells that no net reaches (clock tree, tie cells) stay with the top level
instances = [[unit_of.get(inst.getName(), "top"), *box_um(inst.getBBox())] for inst in cells]
counts = {}
for unit, *_ in instances:
    counts[unit] = counts.get(unit, 0) + 1
print("dump_boxes: cells by unit", " ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))

facts = {
    "die": box_um(block.getDieArea()),
    "core": box_um(block.getCoreArea()),
    "instances": instances,
    "macros": macros,
    "regions": {name: recorded_box(name) for name in ("chien_region", "south_corridor")},
}
# The picture target makes the folder of the PNG only, which need not be this one
os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
with open(output_path, "w") as handle:
    json.dump(facts, handle)
