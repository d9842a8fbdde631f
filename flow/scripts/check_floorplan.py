#!/usr/bin/env python3
"""Floorplan and scan targets of bch_decoder, held against the placed design."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

# Targets of the specification
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
BANK_CHANNEL_MIN = 10.0
ROUTING_LAYERS = ("M2", "M7")
REMOVED_LAYERS = ("M8", "M9", "V7", "V8")
CORE_CHAINS = 8

BANK = "fakeram_256x64"
ERRPOS = "fakeram7_64x28"
WEST_MACROS = ("fakeram7_256x32", "fakeram7_128x64")

# Sides, layers and spans of the ports; a span is a fraction of the edge
PIN_GROUPS = [
    ("channel stream", ["ch_*", "clk_ch", "rst_ch_n"], "west", "M4"),
    ("data and status", ["out_*", "stat_*"], "east", "M4"),
    ("core clock and reset", ["clk_core", "rst_core_n"], "south", "M5"),
    ("scan", ["scan_*"], "south", "M5"),
]
GRID = 0.06


# Layout facts, read by this same file under openroad -python

def extract(floorplan_path, placed_path, halo):
    import odb

    def load(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db, db.getChip().getBlock()

    def rect(box, micron):
        return [box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron]

    def area(master, micron):
        return master.getWidth() * master.getHeight() / micron / micron

    facts = {}

    db, block = load(floorplan_path)
    micron = block.getDbUnitsPerMicron()
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(master, micron)
        else:
            cell_area += area(master, micron)
    facts["floorplan"] = {
        "die": rect(block.getDieArea(), micron),
        "core": rect(block.getCoreArea(), micron),
        "cell_area": cell_area,
        "macro_area": macro_area,
    }

    db, block = load(placed_path)
    micron = block.getDbUnitsPerMicron()
    facts["db_layers"] = [layer.getName() for layer in db.getTech().getLayers()]
    placed = {"die": rect(block.getDieArea(), micron), "core": rect(block.getCoreArea(), micron)}
    for name in ("chien_region", "south_corridor"):
        prop = odb.dbStringProperty.find(block, name)
        placed[name] = [float(value) for value in prop.getValue().split()] if prop else None

    macros = []
    cells = []
    flops = {}
    supply_loose = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = rect(inst.getBBox(), micron)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                supply_loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        if master.isBlock():
            macros.append({"name": inst.getName(), "master": master.getName(),
                           "orient": str(inst.getOrient()), "box": box, "status": str(inst.getPlacementStatus())})
        else:
            cells.append((inst.getName(), box))
        if master.getName().startswith(("DFF", "SDF")):
            flops[inst.getName()] = master.getName()
    placed["macros"] = macros
    placed["supply_loose"] = supply_loose

    halo_cells = []
    for name, box in cells:
        for macro in macros:
            x1, y1, x2, y2 = macro["box"]
            if box[0] < x2 + halo and box[2] > x1 - halo and box[1] < y2 + halo and box[3] > y1 - halo:
                halo_cells.append(name)
                break
    placed["halo_cells"] = halo_cells

    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append({"name": bterm.getName(), "layer": box.getTechLayer().getName(),
                             "box": rect(box, micron)})
    placed["pins"] = pins

    # Buffers and inverters pass a scan or clock signal on unchanged
    def through(inst):
        name = inst.getMaster().getName()
        return name.startswith(("BUF", "INV", "HB"))

    # Clock pins are not signal pins to odb, so the direction is read instead
    def is_input(iterm):
        return iterm.getIoType() == "INPUT"

    def output_of(inst, pin=None):
        for iterm in inst.getITerms():
            if iterm.getIoType() == "OUTPUT" and (pin is None or iterm.getMTerm().getName() == pin):
                return iterm.getNet()
        return None

    def forward(net):
        """Scan inputs, ports and inversions reached from a net through buffers."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.append(("port", bterm.getName(), inversions))
            for iterm in current.getITerms():
                if not is_input(iterm):
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SI" and inst.getMaster().getName().startswith("SDFH"):
                    found.append(("flop", inst.getName(), inversions))
                elif through(inst):
                    step = 1 if inst.getMaster().getName().startswith("INV") else 0
                    stack.append((output_of(inst), inversions + step))
        return found

    def port_net(name):
        bterm = block.findBTerm(name)
        return bterm.getNet() if bterm else None

    chains = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]"):
        chain = {"scan_in": f"scan_in[{index}]", "scan_out": None, "cells": [], "inversions": 0, "fault": None}
        reached = forward(port_net(f"scan_in[{index}]"))
        while True:
            flops_reached = [item for item in reached if item[0] == "flop"]
            ports_reached = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
            if len(flops_reached) + len(ports_reached) != 1:
                chain["fault"] = f"after {len(chain['cells'])} flops the chain reaches {len(flops_reached)} scan inputs and {len(ports_reached)} scan outputs"
                break
            kind, name, inversions = (flops_reached + ports_reached)[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["scan_out"] = name
                break
            if name in chain["cells"]:
                chain["fault"] = f"loops at {name}"
                break
            chain["cells"].append(name)
            reached = forward(output_of(block.findInst(name), "QN"))
        chains.append(chain)
        index += 1
    placed["chains"] = chains

    # Every scan enable must come from the scan_en port through buffers only
    enable_nets = set()
    stack = [port_net("scan_en")]
    while stack:
        net = stack.pop()
        if net is None or net.getName() in enable_nets:
            continue
        enable_nets.add(net.getName())
        for iterm in net.getITerms():
            if is_input(iterm) and through(iterm.getInst()):
                stack.append(output_of(iterm.getInst()))
    loose = []
    clocks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            net = inst.findITerm("SE").getNet()
            if net is None or net.getName() not in enable_nets:
                loose.append(inst.getName())

    # Clock of each flop, traced from the clock ports through buffers and gates
    for clock in ("clk_core", "clk_ch"):
        stack = [port_net(clock)]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not is_input(iterm):
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if inst.getName() in flops and iterm.getMTerm().getName() == "CLK":
                    clocks.setdefault(inst.getName(), []).append(clock)
                elif master.startswith("ICG") and iterm.getMTerm().getName() == "CLK":
                    stack.append(output_of(inst, "GCLK"))
                elif through(inst):
                    stack.append(output_of(inst))
    placed["scan_enable_loose"] = loose
    placed["flops"] = {name: {"master": master, "clocks": clocks.get(name, [])} for name, master in flops.items()}
    facts["placed"] = placed
    return facts


# Settings of the flow

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from measure import read_settings  # noqa: E402


def lef_layers(path):
    with open(path) as file:
        return re.findall(r"^\s*LAYER\s+(\S+)\s*$", file.read(), re.M)


# Judgement

def synchronizer_patterns():
    """The flow's own rule for flops that stay off the chains."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_rules.tcl")
    with open(path) as file:
        found = re.search(r"set ::scan_excluded_patterns \{([^}]*)\}", file.read())
    if not found:
        raise ValueError(f"no synchronizer patterns in {path}")
    return found.group(1).split()


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
    return -1.0 if overlap else max(dx, dy)


def judge(facts):
    misses = []
    notes = []

    def miss(text):
        misses.append(text)

    settings = facts["settings"]
    halo = float(settings["MACRO_HALO"])

    # Routing layers and the derived stack
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != ROUTING_LAYERS:
        miss(f"routing layers {layers[0]} to {layers[1]}, not {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    for source, label in (("tech_lef_layers", "the technology LEF"), ("db_layers", "the placed database")):
        present = sorted(set(facts[source]) & set(REMOVED_LAYERS))
        if present:
            miss(f"{label} has {' '.join(present)}")

    # Outline at the floorplan
    floorplan = facts["floorplan"]
    cx1, cy1, cx2, cy2 = floorplan["core"]
    core_area = (cx2 - cx1) * (cy2 - cy1)
    utilization = (floorplan["cell_area"] + floorplan["macro_area"]) / core_area
    notes.append(f"floorplan utilization {100 * utilization:.2f}% of {cx2 - cx1:.3f} x {cy2 - cy1:.3f} um")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        miss(f"utilization at the floorplan {100 * utilization:.2f}%, target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")
    for name, box in (("core", floorplan["core"]), ("die", floorplan["die"])):
        aspect = (box[2] - box[0]) / (box[3] - box[1])
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
            miss(f"{name} aspect {aspect:.3f}, target {ASPECT} wide east to west")

    placed = facts["placed"]
    die = placed["die"]
    core = placed["core"]
    macros = placed["macros"]
    chien = placed.get("chien_region")

    # Macros
    banks = [m for m in macros if m["master"] == BANK]
    errpos = [m for m in macros if m["master"] == ERRPOS]
    west = [m for m in macros if m["master"] in WEST_MACROS]
    if (len(banks), len(errpos), len(west), len(macros)) != (8, 2, 2, 12):
        miss(f"{len(macros)} macros: {len(banks)} banks, {len(errpos)} error-position and {len(west)} west memories")
    for macro in macros:
        x1, y1, x2, y2 = macro["box"]
        if x1 < core[0] - 1e-3 or y1 < core[1] - 1e-3 or x2 > core[2] + 1e-3 or y2 > core[3] + 1e-3:
            miss(f"{macro['name']} leaves the core")
        if macro["orient"] not in ("R0", "MY"):
            miss(f"{macro['name']} is {macro['orient']}, not R0 or MY")
        if "FIRM" not in macro["status"] and "LOCKED" not in macro["status"]:
            miss(f"{macro['name']} is not fixed ({macro['status']})")

    rows = {"south": [], "north": []}
    for bank in banks:
        if abs(bank["box"][1] - core[1]) < 1e-3:
            rows["south"].append(bank)
        elif abs(bank["box"][3] - core[3]) < 1e-3:
            rows["north"].append(bank)
        else:
            miss(f"bank {bank['name']} is flush with neither the north nor the south core edge")
    for side, row in rows.items():
        row.sort(key=lambda m: m["box"][0])
        if len(row) != 4:
            miss(f"{len(row)} banks on the {side} edge, not 4")
            continue
        if abs(row[-1]["box"][2] - core[2]) > 0.1:
            miss(f"the {side} bank row does not reach the east core edge")
        for pair in (row[0:2], row[2:4]):
            west_bank, east_bank = pair
            # fakeram pins are on the west edge in R0, so MY faces east
            if (west_bank["orient"], east_bank["orient"]) != ("MY", "R0"):
                miss(f"{side} pair {west_bank['name']}, {east_bank['name']} is {west_bank['orient']}, {east_bank['orient']}: pins do not face a shared channel")
            channel = east_bank["box"][0] - west_bank["box"][2]
            if channel < BANK_CHANNEL_MIN:
                miss(f"{side} pin channel {channel:.2f} um, below {BANK_CHANNEL_MIN}")

    if rows["south"] and rows["north"]:
        low = max(m["box"][3] for m in rows["south"])
        high = min(m["box"][1] for m in rows["north"])
        east_x = min(m["box"][0] for m in banks)
        for memory in errpos:
            x1, y1, x2, y2 = memory["box"]
            if y1 < low + halo or y2 > high - halo or x1 < east_x:
                miss(f"{memory['name']} is not between the bank rows")
    else:
        east_x = core[2]

    if chien:
        for memory in west:
            if memory["box"][2] > chien[0] - BANK_CHANNEL_MIN:
                miss(f"{memory['name']} is not west of the Chien region")
        for macro in macros:
            if gap(macro["box"], chien) < BANK_CHANNEL_MIN:
                miss(f"{macro['name']} stands in or next to the Chien region")
    else:
        miss("the placed design records no Chien region")

    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            distance = gap(macros[first]["box"], macros[second]["box"])
            if distance < 2 * halo - GRID:
                miss(f"{macros[first]['name']} and {macros[second]['name']} are {distance:.2f} um apart, within their halos")
    if placed["supply_loose"]:
        miss(f"{len(placed['supply_loose'])} supply pins on no net, such as {placed['supply_loose'][0]}")
    if placed["halo_cells"]:
        miss(f"{len(placed['halo_cells'])} cells inside macro halos, such as {placed['halo_cells'][0]}")

    # Pins
    def side_of(box):
        sides = []
        if abs(box[0] - die[0]) < 1e-3:
            sides.append("west")
        if abs(box[2] - die[2]) < 1e-3:
            sides.append("east")
        if abs(box[1] - die[1]) < 1e-3:
            sides.append("south")
        if abs(box[3] - die[3]) < 1e-3:
            sides.append("north")
        return sides

    height = die[3] - die[1]
    middle = (die[1] + die[3]) / 2
    for label, patterns, side, layer in PIN_GROUPS:
        group = [pin for pin in placed["pins"] if matches(pin["name"], patterns)]
        if not group:
            miss(f"no {label} pins")
        for pin in group:
            x = (pin["box"][0] + pin["box"][2]) / 2
            y = (pin["box"][1] + pin["box"][3]) / 2
            if side_of(pin["box"]) != [side] or pin["layer"] != layer:
                miss(f"{pin['name']} is on {'/'.join(side_of(pin['box'])) or 'no edge'} {pin['layer']}, not {side} {layer}")
            elif side == "west" and abs(y - middle) > height / 6:
                miss(f"{pin['name']} is not at the middle of the west edge")
            elif side == "east" and rows["south"] and rows["north"] and not (low < y < high):
                miss(f"{pin['name']} is not between the bank rows")
            elif label == "core clock and reset" and abs(x - east_x) > BANK_CHANNEL_MIN:
                miss(f"{pin['name']} is not where the corridor meets the bank rows")

    # Scan chains
    synchronizers = synchronizer_patterns()
    chains = placed["chains"]
    flops = placed["flops"]
    scan_flops = {name for name, flop in flops.items() if flop["master"].startswith("SDFH")}
    if len(chains) != CORE_CHAINS + 1:
        miss(f"{len(chains)} scan chains, not {CORE_CHAINS + 1}")
    seen = {}
    for index, chain in enumerate(chains):
        label = f"chain {index} ({chain['scan_in']})"
        if chain["fault"]:
            miss(f"{label} {chain['fault']}")
        if chain["scan_out"] != f"scan_out[{index}]":
            miss(f"{label} ends at {chain['scan_out']}")
        clock = "clk_ch" if index == CORE_CHAINS else "clk_core"
        wrong_clock = []
        for name in chain["cells"]:
            seen[name] = seen.get(name, 0) + 1
            if flops.get(name, {}).get("clocks") != [clock]:
                wrong_clock.append(name)
            if matches(name, synchronizers):
                miss(f"{label} holds the synchronizer flop {name}")
        if wrong_clock:
            miss(f"{label} holds {len(wrong_clock)} flops not on {clock} alone, such as {wrong_clock[0]} on {flops.get(wrong_clock[0], {}).get('clocks')}")
    lengths = [len(chain["cells"]) for chain in chains]
    notes.append(f"chain lengths {' '.join(str(length) for length in lengths)}")
    core_lengths = lengths[:CORE_CHAINS]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        miss(f"core chains from {min(core_lengths)} to {max(core_lengths)} flops, not balanced")
    if len(lengths) > CORE_CHAINS and core_lengths and lengths[CORE_CHAINS] > max(core_lengths):
        miss(f"channel chain of {lengths[CORE_CHAINS]} flops is longer than the core chains")
    unchained = scan_flops - set(seen)
    if unchained:
        miss(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
    twice = [name for name, count in seen.items() if count > 1]
    if twice:
        miss(f"{len(twice)} flops on more than one chain")
    if placed["scan_enable_loose"]:
        miss(f"{len(placed['scan_enable_loose'])} scan enables not driven from scan_en, such as {placed['scan_enable_loose'][0]}")

    plain = [name for name, flop in flops.items() if flop["master"].startswith("DFFHQN")]
    unexpected = [name for name in plain if not matches(name, synchronizers)]
    notes.append(f"{len(scan_flops)} scan flops, {len(plain)} plain DFFHQN synchronizer flops, "
                 f"{sum(1 for flop in flops.values() if flop['master'].startswith('DFFASR'))} asynchronous-reset flops")
    if unexpected:
        miss(f"{len(unexpected)} plain flops outside the synchronizers, such as {unexpected[0]}")
    if not scan_flops:
        miss("no scan flops")

    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--facts", help="judge these facts (JSON) instead of a layout")
    parser.add_argument("--floorplan", help="database after the floorplan step")
    parser.add_argument("--placed", help="placed database")
    parser.add_argument("--settings", help="the flow's resolved variables (vars.sh)")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--write", help="save the facts here")
    arguments = parser.parse_args()

    if arguments.facts:
        with open(arguments.facts) as file:
            facts = json.load(file)
    else:
        for name in ("floorplan", "placed", "settings"):
            path = getattr(arguments, name)
            if not path or not os.path.isfile(path):
                print(f"check_floorplan: missing --{name} {path or ''}", file=sys.stderr)
                return 2
        settings = read_settings(arguments.settings)
        with tempfile.TemporaryDirectory() as folder:
            output = os.path.join(folder, "facts.json")
            environment = dict(os.environ, FLOORPLAN_EXTRACT=output, FLOORPLAN_ODB=arguments.floorplan,
                               PLACED_ODB=arguments.placed, MACRO_HALO=settings.get("MACRO_HALO", "0"))
            result = subprocess.run([arguments.openroad, "-python", "-exit", os.path.abspath(__file__)],
                                    env=environment, capture_output=True, text=True, timeout=1800)
            if result.returncode != 0 or not os.path.isfile(output):
                print(result.stdout[-3000:] + result.stderr[-3000:], file=sys.stderr)
                print("check_floorplan: reading the layout failed", file=sys.stderr)
                return 2
            with open(output) as file:
                facts = json.load(file)
        facts["settings"] = {name: settings.get(name) for name in
                             ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_HALO", "TECH_LEF", "PLATFORM_DIR")}
        facts["tech_lef_layers"] = lef_layers(settings["TECH_LEF"])
        if arguments.write:
            with open(arguments.write, "w") as file:
                json.dump(facts, file, indent=1)

    try:
        misses, notes = judge(facts)
    except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        print(f"check_floorplan: facts incomplete ({error!r})", file=sys.stderr)
        return 2
    for note in notes:
        print(f"note: {note}")
    for text in misses:
        print(f"miss: {text}")
    print(f"check_floorplan: {len(misses)} misses")
    return 1 if misses else 0


if os.environ.get("FLOORPLAN_EXTRACT"):
    with open(os.environ["FLOORPLAN_EXTRACT"], "w") as output_file:
        json.dump(extract(os.environ["FLOORPLAN_ODB"], os.environ["PLACED_ODB"], float(os.environ["MACRO_HALO"])), output_file)
elif __name__ == "__main__":
    sys.exit(main())
