"""scan_en into every scan flop's SE and clock gate's test enable, timed in shift; runs under openroad -python."""

import argparse
import json
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure

CORNERS = {"ss": "WC_NLDM_LIB_FILES", "ff": "BC_NLDM_LIB_FILES"}
PORT = "scan_en"
ENABLE_PIN = "SE"
ENABLE_MASTERS = ("SDF", "ICG")

# Endpoint and slack of the worst path from the port to each endpoint it reaches, one
# line each. Under case analysis the port is a constant and reaches nothing.
ENDPOINTS_TCL = r"""
proc port_endpoints {port side} {
  set lines {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend lines "[get_full_name [$path_end pin]] [$path_end slack]"
  }
  return [join $lines "\n"]
}
"""


# odb escapes the brackets of a bus bit in a name, and the timer does not
def plain(name):
    return name.replace("\\", "")


def enable_pins(block):
    pins = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith(ENABLE_MASTERS):
            continue
        term = inst.findITerm(ENABLE_PIN)
        if term is None:
            raise measure.CannotRun(f"{inst.getName()} ({master}) has no {ENABLE_PIN} pin")
        pins.append(plain(f"{inst.getName()}/{ENABLE_PIN}"))
    return pins


def session(arguments):
    settings, tech, design, block, tcl = measure.open_corner(arguments, CORNERS[arguments.session])

    tcl(f"source {{{measure.existing(measure.setting(settings, 'SET_RC_TCL'), 'RC set-up')}}}")
    if arguments.spef:
        tcl(f"read_spef {{{measure.existing(arguments.spef, 'SPEF')}}}")
        parasitics = f"SPEF {arguments.spef}"
    else:
        tcl("estimate_parasitics -placement")
        parasitics = "estimated from placement"

    # The SDC's port references (at_mean_arrival) follow the built tree only when
    # the clocks are propagated as it is read. Before the tree the gated nets
    # are unbuffered, so their delays mean nothing and the clocks stay ideal.
    if not arguments.ideal_clocks:
        tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {{{measure.existing(arguments.sdc, 'SDC')}}}")
    if not arguments.ideal_clocks:
        tcl("set_propagated_clock [all_clocks]")
    tcl(ENDPOINTS_TCL)

    facts = {"corner": arguments.session, "parasitics": parasitics, "pins": enable_pins(block),
             "clocks": "ideal" if arguments.ideal_clocks else "propagated"}
    for side in ("max", "min"):
        reached = {}
        for line in tcl(f"port_endpoints {PORT} {side}").splitlines():
            parts = line.split()
            if len(parts) != 2:
                raise measure.CannotRun(f"unreadable endpoint line '{line}'")
            reached[plain(parts[0])] = float(parts[1]) * 1e12
        facts[side] = reached
    with open(arguments.facts, "w") as file:
        json.dump(facts, file)


def run_session(arguments, corner, folder):
    extra = ["--ideal-clocks"] if arguments.ideal_clocks else []
    return measure.run_corner(__file__, arguments, corner, folder, extra)


def body(outcome, arguments):
    outcome.read("database", measure.existing(arguments.db, "database"))
    outcome.read("SDC", measure.existing(arguments.sdc, "SDC"))
    if arguments.spef:
        outcome.read("SPEF", measure.existing(arguments.spef, "SPEF"))
    rows = []
    with tempfile.TemporaryDirectory() as folder:
        for corner in CORNERS:
            facts = run_session(arguments, corner, folder)
            pins = facts["pins"]
            if not pins:
                raise measure.CannotRun(f"no {ENABLE_PIN} pin on any {'/'.join(ENABLE_MASTERS)} cell")
            for side, check in (("max", "setup"), ("min", "hold")):
                reached = facts[side]
                missing = [pin for pin in pins if pin not in reached]
                slacks = [reached[pin] for pin in pins if pin in reached]
                worst = min(slacks) if slacks else None
                rows.append([corner.upper(), check, len(pins), len(pins) - len(missing),
                             "-" if worst is None else f"{worst:.1f}"])
                if worst is not None:
                    outcome.figure(f"scan_en_{check}_{corner}_worst_ps", worst)
                if missing:
                    outcome.miss(f"{len(missing)} of {len(pins)} {ENABLE_PIN} pins have no {check} path from "
                                 f"{PORT} at {corner.upper()}, such as {missing[0]}")
            outcome.note(f"{corner.upper()}: parasitics {facts['parasitics']}, {facts['clocks']} clocks")
    outcome.table(f"{ENABLE_PIN} pins of scan flops and clock gates with a timed path from {PORT}",
                  ["corner", "check", "pins", "timed", "worst slack (ps)"], rows)
    outcome.note("the worst slacks are for information; the sign-off command judges every path of the mode")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--sdc", default=os.path.join(measure.REPOSITORY, "flow", "constraints", "shift.sdc"))
    parser.add_argument("--settings", required=True)
    parser.add_argument("--ideal-clocks", action="store_true")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--report")
    parser.add_argument("--session", choices=sorted(CORNERS))
    parser.add_argument("--facts")
    arguments = parser.parse_args()

    if arguments.session:
        try:
            session(arguments)
        except measure.CannotRun as error:
            print(f"scan_enable: could not run: {error}", file=sys.stderr)
            return measure.CANNOT_RUN
        return 0
    return measure.run(measure.Outcome("scan_enable", arguments.report), lambda outcome: body(outcome, arguments))


if __name__ == "__main__":
    sys.exit(main())
