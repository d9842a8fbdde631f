# Instance boxes of a database by unit, for the layout picture (openroad -python)
import json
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

instances = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    name = inst.getName()
    head = name.split(".")[0].split("/")[0]
    unit = head if head.startswith("u_") else "top"
    if master.isBlock():
        unit = "macro"
    instances.append([unit, *box_um(inst.getBBox())])

facts = {
    "die": box_um(block.getDieArea()),
    "core": box_um(block.getCoreArea()),
    "instances": instances,
}
with open(output_path, "w") as handle:
    json.dump(facts, handle)
