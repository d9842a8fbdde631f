"""SLVT share of the standard cells in a database; runs under openroad -python."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure

SLVT_LIMIT_PCT = 32.0

# ASAP7 names its threshold flavour in the last part of every cell name
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Taps, fillers and decaps carry no logic; they are counted, and judged, apart
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER")


def body(outcome, arguments):
    outcome.read("database", arguments.db)
    db, block = measure.load_block(arguments.db)

    logic = collections.Counter()
    physical = collections.Counter()
    unknown = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        match = FLAVOUR.search(master.getName())
        if not match:
            unknown[master.getName()] += 1
            continue
        flavour = FLAVOURS[match.group(1)]
        if str(master.getType()) in PHYSICAL_TYPES:
            physical[flavour] += 1
        else:
            logic[flavour] += 1
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        raise measure.CannotRun(f"{sum(unknown.values())} cells of no known threshold flavour: {names}")
    logic_total = sum(logic.values())
    if not logic_total:
        raise measure.CannotRun("no standard cells with logic in the database")

    everything = logic + physical
    every_total = sum(everything.values())
    rows = []
    for flavour in ("LVT", "RVT", "SLVT"):
        rows.append([flavour, logic[flavour], f"{100.0 * logic[flavour] / logic_total:.2f}",
                     physical[flavour], f"{100.0 * everything[flavour] / every_total:.2f}"])
    rows.append(["all", logic_total, "100.00", sum(physical.values()), "100.00"])
    outcome.table("Standard cells by threshold flavour",
                  ["flavour", "logic cells", "share %", "taps, fill, decap", "share of all %"], rows)

    for flavour in ("LVT", "RVT", "SLVT"):
        outcome.figure(f"{flavour.lower()}_cells", logic[flavour], 0)
    outcome.figure("logic_cells", logic_total, 0)
    outcome.figure("physical_cells", sum(physical.values()), 0)
    slvt_share = 100.0 * logic["SLVT"] / logic_total
    slvt_share_all = 100.0 * everything["SLVT"] / every_total
    outcome.figure("slvt_share_pct", slvt_share, 2)
    outcome.figure("slvt_share_all_cells_pct", slvt_share_all, 2)

    # The limit counts cells, and holds both over the cells with logic and
    # over every standard cell, because SLVT fill or decap must not hide
    # behind the LVT taps.
    if slvt_share > SLVT_LIMIT_PCT:
        outcome.miss(f"SLVT is {slvt_share:.2f}% of {logic_total} logic cells, above {SLVT_LIMIT_PCT:.0f}%")
    if slvt_share_all > SLVT_LIMIT_PCT:
        outcome.miss(f"SLVT is {slvt_share_all:.2f}% of all {every_total} standard cells, above {SLVT_LIMIT_PCT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database (6_final.odb)")
    parser.add_argument("--report", help="report file (default build/checks/vt_share.rpt)")
    arguments = parser.parse_args()
    outcome = measure.Outcome("vt_share", arguments.report)
    return measure.run(outcome, lambda outcome: body(outcome, arguments))


if __name__ == "__main__":
    sys.exit(main())
