"""Track share of power and signal wires on M5 to M7; runs under openroad -python."""

import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure

LAYERS = ("M5", "M6", "M7")
CATEGORIES = ("power", "signal", "clock")


class Layer:
    def __init__(self, tech, block, name):
        self.name = name
        self.layer = tech.findLayer(name)
        if self.layer is None:
            raise measure.CannotRun(f"the technology has no {name}")
        self.vertical = str(self.layer.getDirection()) == "VERTICAL"
        grid = block.findTrackGrid(self.layer)
        if grid is None:
            raise measure.CannotRun(f"the block has no tracks on {name}")
        self.tracks = sorted(set(grid.getGridX() if self.vertical else grid.getGridY()))
        if not self.tracks:
            raise measure.CannotRun(f"the block has no tracks on {name}")
        # A shape takes every track on which a wire of minimum width would
        # stand closer to it than the minimum spacing. Wide-metal spacing is
        # left out, so the share of the straps is a lower bound.
        self.halo = self.layer.getSpacing() + self.layer.getWidth() / 2.0
        self.taken = {category: {} for category in CATEGORIES}

    def add(self, category, x1, y1, x2, y2):
        across_low, across_high, along_low, along_high = (x1, x2, y1, y2) if self.vertical else (y1, y2, x1, x2)
        first = bisect.bisect_right(self.tracks, across_low - self.halo)
        last = bisect.bisect_left(self.tracks, across_high + self.halo)
        taken = self.taken[category]
        for index in range(first, last):
            taken.setdefault(index, []).append((along_low, along_high))

    def merge(self):
        for taken in self.taken.values():
            for index, spans in taken.items():
                spans.sort()
                merged = [list(spans[0])]
                for low, high in spans[1:]:
                    if low <= merged[-1][1]:
                        merged[-1][1] = max(merged[-1][1], high)
                    else:
                        merged.append([low, high])
                taken[index] = merged

    def share(self, region):
        """Track length in the region, and the part of it that each category takes."""
        x1, y1, x2, y2 = region
        across_low, across_high, along_low, along_high = (x1, x2, y1, y2) if self.vertical else (y1, y2, x1, x2)
        first = bisect.bisect_left(self.tracks, across_low)
        last = bisect.bisect_left(self.tracks, across_high)
        total = (last - first) * (along_high - along_low)
        used = {}
        for category, taken in self.taken.items():
            length = 0
            for index in range(first, last):
                for low, high in taken.get(index, ()):
                    length += max(0, min(high, along_high) - max(low, along_low))
            used[category] = length
        return last - first, total, used


def via_boxes(via, origin):
    x, y = origin
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


def add_shape(layers, category, name, x1, y1, x2, y2):
    if name in layers:
        layers[name].add(category, x1, y1, x2, y2)


def collect_power(block, layers):
    straps = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    for shape in via_boxes(via, box.getViaXY()):
                        add_shape(layers, "power", *shape)
                    continue
                name = box.getTechLayer().getName()
                if name in layers:
                    straps += 1
                add_shape(layers, "power", name, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return straps


def collect_signal(block, layers):
    import odb

    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        categories = ("signal", "clock") if net.getSigType() == "CLOCK" else ("signal",)
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    boxes = list(via_boxes(via, shape.getViaXY()))
                else:
                    boxes = [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
                for box in boxes:
                    for category in categories:
                        add_shape(layers, category, *box)
    return routed


def recorded_region(block, name, micron):
    import odb

    prop = odb.dbStringProperty.find(block, name)
    if prop is None:
        raise measure.CannotRun(f"the database records no {name} (the floorplan's macro placement writes it)")
    values = [float(value) for value in prop.getValue().split()]
    if len(values) != 4:
        raise measure.CannotRun(f"{name} is '{prop.getValue()}', not four numbers")
    return [round(value * micron) for value in values]


def body(outcome, arguments):
    outcome.read("database", arguments.db)
    db, block = measure.load_block(arguments.db)
    micron = block.getDbUnitsPerMicron()
    tech = db.getTech()

    # Regions: the core, the Chien region and the south corridor as the
    # floorplan recorded them, and the bounding box of the placed u_chien cells
    core = block.getCoreArea()
    regions = {"core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
               "chien": recorded_region(block, "chien_region", micron),
               "corridor": recorded_region(block, "south_corridor", micron)}
    boxes = [inst.getBBox() for inst in block.getInsts()
             if inst.getName().startswith(("u_chien.", "u_chien/")) and inst.isPlaced()]
    if not boxes:
        raise measure.CannotRun("no placed u_chien cells")
    regions["chien_cells"] = [min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                              max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)]

    layers = {name: Layer(tech, block, name) for name in LAYERS}
    straps = collect_power(block, layers)
    routed = collect_signal(block, layers)
    for layer in layers.values():
        layer.merge()
    if arguments.routed and not routed:
        raise measure.CannotRun("--routed is given but no signal net has routed wires")
    if not routed:
        outcome.note("no signal net is routed in this database, so only the power share is given")

    rows = []
    for region, box in regions.items():
        for name in LAYERS:
            tracks, total, used = layers[name].share(box)
            if not total:
                raise measure.CannotRun(f"no {name} tracks in the {region} region {[value / micron for value in box]}")
            shares = {category: 100.0 * used[category] / total for category in CATEGORIES}
            outcome.figure(f"{region}_{name.lower()}_power_pct", shares["power"], 2)
            if routed:
                outcome.figure(f"{region}_{name.lower()}_signal_pct", shares["signal"], 2)
            signal = f"{shares['signal']:.2f}" if routed else "-"
            clock = f"{shares['clock']:.2f}" if routed else "-"
            free = f"{100.0 - shares['power'] - shares['signal']:.2f}" if routed else "-"
            rows.append([region, name, tracks, f"{shares['power']:.2f}", signal, clock, free])
            if region == "core" and not used["power"]:
                outcome.miss(f"no power strap on {name} in the core, where the grid has M5, M6 and M7 straps")

    outcome.table("Regions (um)", ["region", "x1", "y1", "x2", "y2"],
                  [[region] + [f"{value / micron:.2f}" for value in box] for region, box in regions.items()])
    outcome.table("Track share (% of track length in the region)",
                  ["region", "layer", "tracks", "power", "signal", "of it clock", "free"], rows)
    outcome.note(f"{straps} supply wires on M5 to M7 and {routed} routed signal nets read; a shape takes the tracks "
                 "within minimum spacing and half a minimum width of it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="routed database (6_final.odb), or a placed one for the straps alone")
    parser.add_argument("--routed", action="store_true", help="the database must hold routed signal wires")
    parser.add_argument("--report", help="report file (default build/checks/track_share.rpt)")
    arguments = parser.parse_args()
    outcome = measure.Outcome("track_share", arguments.report)
    return measure.run(outcome, lambda outcome: body(outcome, arguments))


if __name__ == "__main__":
    sys.exit(main())
