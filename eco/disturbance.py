"""Worst slack of the endpoints that the patch does not reach, before and after it."""

import argparse
import math
import sys


def read(path):
    rows = {}
    for line in open(path):
        name, setup, hold, touched = line.rstrip("\n").split("\t")
        rows[name] = (float(setup), float(hold), touched == "1")
    return rows


def worst(values):
    values = [value for value in values if math.isfinite(value)]
    return min(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    if not before or not after:
        sys.exit("disturbance: an endpoint table is empty")
    untouched = [name for name, row in after.items() if not row[2] and name in before]
    touched = [name for name, row in after.items() if row[2]]
    print(f"endpoints: {len(after)} after the patch, {len(touched)} downstream of it, {len(untouched)} not")
    print(f"{'endpoints':28} {'setup before':>13} {'setup after':>12} {'hold before':>12} {'hold after':>11}")
    for label, names in (("not reached by the patch", untouched), ("reached by the patch", touched)):
        row = [worst(before[name][0] for name in names if name in before), worst(after[name][0] for name in names),
               worst(before[name][1] for name in names if name in before), worst(after[name][1] for name in names)]
        print(f"{label:28} " + " ".join(f"{value:12.1f}" for value in row))
    changes = [(after[name][0] - before[name][0], after[name][1] - before[name][1], name) for name in untouched
               if all(math.isfinite(value) for value in before[name][:2] + after[name][:2])]
    if changes:
        setup_change = min(changes)
        hold_change = min(changes, key=lambda item: item[1])
        print(f"largest loss on an endpoint not reached: setup {setup_change[0]:.1f} ps ({setup_change[2]}), "
              f"hold {hold_change[1]:.1f} ps ({hold_change[2]})")


main()
