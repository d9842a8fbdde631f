"""Utilization and outline of bch_decoder at the floorplan and at the end; runs under openroad -python."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5

# The outline frozen with the RTL, width and height in um
FROZEN = {"core": (207.414, 138.240), "die": (213.894, 142.560)}

# Taps, fillers and decaps are left out of the synthesized cell area
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER")


def areas(block):
    micron = block.getDbUnitsPerMicron()
    found = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron / micron
        kind = str(master.getType())
        if master.isBlock():
            found["macros"] += area
        elif kind == "CORE_WELLTAP":
            found["taps"] += area
        elif kind == "CORE_SPACER":
            found["fill"] += area
        else:
            found["cells"] += area
    return found


def outline(block):
    micron = block.getDbUnitsPerMicron()
    core = measure.microns(block.getCoreArea(), micron)
    die = measure.microns(block.getDieArea(), micron)
    rows = list(block.getRows())
    if not rows:
        raise measure.CannotRun("the database has no rows, so the row height is unknown")
    site = rows[0].getSite()
    return core, die, site.getHeight() / micron, site.getWidth() / micron


def size(box):
    return box[2] - box[0], box[3] - box[1]


def body(outcome, arguments):
    outcome.read("floorplan", arguments.floorplan)
    outcome.read("final", arguments.final)

    # Floorplan: the synthesized scan netlist as the flow sized it
    db, block = measure.load_block(arguments.floorplan)
    core, die, row, site = outline(block)
    start = areas(block)
    core_width, core_height = size(core)
    die_width, die_height = size(die)
    if core_width <= 0 or core_height <= 0:
        raise measure.CannotRun(f"empty core {core}")
    core_area = core_width * core_height
    die_area = die_width * die_height
    utilization = (start["cells"] + start["macros"]) / core_area

    outcome.figure("floorplan_cell_area_um2", start["cells"])
    outcome.figure("macro_area_um2", start["macros"])
    outcome.figure("floorplan_utilization_pct", 100.0 * utilization, 2)
    outcome.figure("core_width_um", core_width, 3)
    outcome.figure("core_height_um", core_height, 3)
    outcome.figure("core_area_um2", core_area)
    outcome.figure("core_aspect", core_width / core_height, 4)
    outcome.figure("die_width_um", die_width, 3)
    outcome.figure("die_height_um", die_height, 3)
    outcome.figure("die_area_um2", die_area)
    outcome.figure("die_aspect", die_width / die_height, 4)

    # The frozen outline, held to 52% of the netlist within one point, and
    # each outline's height within one row of width / 1.5
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        outcome.miss(f"utilization at the floorplan {100 * utilization:.2f}%, more than "
                     f"{100 * UTILIZATION_TOLERANCE:.0f} point from {100 * UTILIZATION:.0f}%")
    for name, width, height in (("core", core_width, core_height), ("die", die_width, die_height)):
        frozen_width, frozen_height = FROZEN[name]
        if abs(width - frozen_width) > 0.0005 or abs(height - frozen_height) > 0.0005:
            outcome.miss(f"{name} {width:.3f} x {height:.3f} um differs from the frozen "
                         f"{frozen_width:.3f} x {frozen_height:.3f} um")
        if abs(height - width / ASPECT) > row:
            outcome.miss(f"{name} {width:.3f} x {height:.3f} um is {width / height:.4f}:1, "
                         f"its height more than one row ({row:.3f} um) from width / {ASPECT}")
    if start["taps"] or start["fill"]:
        outcome.note(f"the floorplan database already holds {start['taps'] + start['fill']:.1f} um2 of taps "
                     "and fill, left out of its utilization")

    # Final utilization, with taps, without fill and decap; it has no limit
    db, block = measure.load_block(arguments.final)
    final_core, final_die, _, _ = outline(block)
    if final_core != core or final_die != die:
        outcome.miss(f"the final core {final_core} or die {final_die} differs from the floorplan's {core} {die}")
    final = areas(block)
    final_width, final_height = size(final_core)
    final_utilization = (final["cells"] + final["taps"] + final["macros"]) / (final_width * final_height)
    outcome.figure("final_cell_area_um2", final["cells"])
    outcome.figure("final_tap_area_um2", final["taps"])
    outcome.figure("final_utilization_pct", 100.0 * final_utilization, 2)
    outcome.note("final utilization counts cells, taps and macros over the core, without fill and decap; "
                 "the specification sets no limit on it")

    outcome.table("Outline (um, um2)", ["", "width", "height", "area", "aspect"], [
        ["core", f"{core_width:.3f}", f"{core_height:.3f}", f"{core_area:.1f}", f"{core_width / core_height:.4f}"],
        ["die", f"{die_width:.3f}", f"{die_height:.3f}", f"{die_area:.1f}", f"{die_width / die_height:.4f}"],
    ])
    outcome.table("Utilization (um2)", ["stage", "cells", "taps", "macros", "utilization %"], [
        ["floorplan", f"{start['cells']:.1f}", f"{start['taps']:.1f}", f"{start['macros']:.1f}",
         f"{100 * utilization:.2f}"],
        ["final", f"{final['cells']:.1f}", f"{final['taps']:.1f}", f"{final['macros']:.1f}",
         f"{100 * final_utilization:.2f}"],
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="database after the floorplan (2_1_floorplan.odb)")
    parser.add_argument("--final", required=True, help="final database (6_final.odb)")
    parser.add_argument("--report", help="report file (default build/checks/utilization.rpt)")
    arguments = parser.parse_args()
    outcome = measure.Outcome("utilization", arguments.report)
    return measure.run(outcome, lambda outcome: body(outcome, arguments))


if __name__ == "__main__":
    sys.exit(main())
