"""Worst setup and hold path of each sign-off mode over its corners, from the sign-off command's timing reports."""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def paths(report):
    with open(report) as file:
        text = file.read()
    for chunk in re.split(r"(?=^Startpoint:)", text, flags=re.M):
        if not chunk.startswith("Startpoint:"):
            continue
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", chunk, re.M)
        if slack is None:
            raise SystemExit(f"worst_paths: a path in {report} has no slack line")
        yield float(slack.group(1)), chunk.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the sign-off run's timing folder (OUT/timing)")
    parser.add_argument("--title", required=True, help="first line, naming the run")
    arguments = parser.parse_args()
    print(f"# {arguments.title}")
    print("# written by flow/scripts/worst_paths.py from the sign-off command's setup.rpt and hold.rpt")
    for mode in MODES:
        for kind in ("setup", "hold"):
            worst = None
            for corner in CORNERS:
                report = os.path.join(arguments.timing, mode, corner, f"{kind}.rpt")
                if not os.path.isfile(report):
                    raise SystemExit(f"worst_paths: no {report}")
                for slack, text in paths(report):
                    if "Path Group: asynchronous" in text:
                        continue
                    if worst is None or slack < worst[0]:
                        worst = (slack, corner, text)
            if worst is None:
                raise SystemExit(f"worst_paths: no {kind} path in {mode}")
            print(f"\n== {mode} {kind}, worst of SS, TT and FF: {worst[1]}, slack {1000 * worst[0]:+.1f} ps\n")
            print(worst[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
