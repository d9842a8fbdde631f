"""Clock insertion delay and skew of bch_decoder at the SS, TT and FF corners; runs under openroad -python."""

import argparse
import json
import os
import statistics
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0

# The neighbours balance their trees to this insertion, and our port budgets
# count from the mean arrival at our core port registers (review case RC-3).
# Every figure is judged midway between the early and the late arrival, as
# the SDC's port reference is, so that the port mean, the insertion and the
# skew stand on one basis. The late arrival runs about 7% above it.
NEIGHBOUR_INSERTION_PS = 350.0
PORT_MEAN_FLOOR_PS = 330.0
PORT_MEAN_CORNER = "ss"

CORNERS = {"ss": "WC_NLDM_LIB_FILES", "tt": "TC_NLDM_LIB_FILES", "ff": "BC_NLDM_LIB_FILES"}

CORE_CLOCK = "clk_core"
CHANNEL_CLOCK = "clk_ch"
BANK_MASTER = "fakeram_256x64"
BANKS = 8

CLOCKS = (CORE_CLOCK, CHANNEL_CLOCK)

# Early and late arrival of the clock's rising edge at each named pin, in
# seconds, one line a pin; "-" where the pin has none. The path tags name
# the clock and its source edge, as in "54 default ^min clk_core ^ (clock prop)".
ARRIVALS_TCL = r"""
proc rising_arrivals {clock names} {
  set source [sta::find_clock $clock]
  if {$source eq "NULL" || $source eq ""} {
    error "the SDC defines no clock named $clock"
  }
  set edge [$source time rise]
  set lines {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend lines "- -"
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "NULL" || $vertex eq ""} {
      lappend lines "- -"
      continue
    }
    set pair {}
    foreach side {min max} {
      set best "-"
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> tagged] || $tagged ne $clock} {
          continue
        }
        set time [expr {[$path arrival] - $edge}]
        if {$best eq "-" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
          set best $time
        }
      }
      $paths finish
      lappend pair $best
    }
    lappend lines [join $pair " "]
  }
  return [join $lines "\n"]
}
"""


# One corner in one openroad session

def output_net(inst, pin=None):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and (pin is None or iterm.getMTerm().getName() == pin):
            return iterm.getNet()
    return None


def trace_clock(design, block, port):
    """Sinks of a clock port, through buffers, inverters and clock gates."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    found = {"sinks": [], "gates": [], "tree_cells": 0, "other_loads": []}
    stack = [(bterm.getNet(), None, 0)]
    seen = set()
    while stack:
        net, gate, inversions = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if master.getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK":
                found["gates"].append({"name": inst.getName(), "pin": pin, "inversions": inversions})
                stack.append((output_net(inst, "GCLK"), inst.getName(), inversions))
            elif design.isBuffer(master) or design.isInverter(master):
                found["tree_cells"] += 1
                stack.append((output_net(inst), gate, inversions + (1 if design.isInverter(master) else 0)))
            elif iterm.getSigType() == "CLOCK":
                found["sinks"].append({"pin": pin, "inst": inst.getName(), "master": master.getName(),
                                       "macro": master.isBlock(), "gate": gate, "inversions": inversions})
            else:
                found["other_loads"].append(pin)
    return found


def session(arguments):
    settings, tech, design, block, tcl = measure.open_corner(arguments, CORNERS[arguments.session])

    tcl(f"read_sdc {{{measure.existing(arguments.sdc, 'SDC')}}}")
    tcl(f"source {{{measure.existing(measure.setting(settings, 'SET_RC_TCL'), 'RC set-up')}}}")
    tcl("set_propagated_clock [all_clocks]")
    if arguments.spef:
        tcl(f"read_spef {{{measure.existing(arguments.spef, 'SPEF')}}}")
        parasitics = f"SPEF {arguments.spef}"
    else:
        tcl("estimate_parasitics -placement")
        parasitics = "estimated from placement"
    tcl(ARRIVALS_TCL)

    # The tool's own summary; it also brings the arrivals up to date
    facts = {"corner": arguments.session, "parasitics": parasitics, "clocks": {}}
    traces = {clock: trace_clock(design, block, clock) for clock in CLOCKS}
    for clock, trace in traces.items():
        if trace is None:
            raise measure.CannotRun(f"no clock port {clock}")
        tcl("sta::redirect_string_begin")
        try:
            tcl(f"report_clock_latency -clock {clock}")
        finally:
            trace["tool_report"] = design.evalTclString("sta::redirect_string_end")
    for clock, trace in traces.items():
        pins = [sink["pin"] for sink in trace["sinks"]] + [gate["pin"] for gate in trace["gates"]]
        reply = tcl(f"rising_arrivals {clock} {{" + " ".join("{" + pin + "}" for pin in pins) + "}")
        values = [pair(line) for line in reply.splitlines()] if pins else []
        if len(values) != len(pins):
            raise measure.CannotRun(f"{len(values)} arrivals for {len(pins)} pins of {clock}")
        for item, (early, late) in zip(trace["sinks"] + trace["gates"], values):
            item["early"] = early
            item["late"] = late
        facts["clocks"][clock] = trace
    with open(arguments.facts, "w") as file:
        json.dump(facts, file)


def pair(line):
    """Early and late arrival in ps from a line of rising_arrivals."""
    parts = line.split()
    if len(parts) != 2:
        raise measure.CannotRun(f"unreadable arrival line '{line}'")
    return [None if part == "-" else float(part) * 1e12 for part in parts]


# Judgement over the corners

def run_session(arguments, corner, folder):
    return measure.run_corner(__file__, arguments, corner, folder)


def midway(item):
    return (item["early"] + item["late"]) / 2


def spread(items):
    times = [midway(item) for item in items]
    return min(times), statistics.fmean(times), max(times), max(times) - min(times)


def judge_clock(outcome, corner, clock, trace, label):
    sinks = trace["sinks"]
    if not sinks:
        raise measure.CannotRun(f"{clock} reaches no register at {corner}")
    missing = [item["pin"] for item in sinks + trace["gates"] if item["early"] is None or item["late"] is None]
    if missing:
        raise measure.CannotRun(f"{len(missing)} pins on {clock} have no arrival at {corner}, such as {missing[0]}")
    inverted = [item["pin"] for item in sinks if item["inversions"] % 2]
    if inverted:
        raise measure.CannotRun(f"{len(inverted)} sinks of {clock} see an inverted clock, such as {inverted[0]}")
    if trace["other_loads"]:
        raise measure.CannotRun(f"{clock} reaches {len(trace['other_loads'])} pins that are not clock pins, "
                                f"such as {trace['other_loads'][0]}")

    low, mean, high, skew = spread(sinks)
    latest = max(item["late"] for item in sinks)
    outcome.figure(f"{label}_insertion_{corner}_ps", high)
    outcome.figure(f"{label}_skew_{corner}_ps", skew)
    outcome.figure(f"{label}_late_insertion_{corner}_ps", latest)
    rows = [[corner, clock, "all", len(sinks), f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}", f"{latest:.1f}"]]

    if clock == CORE_CLOCK:
        groups = {
            "banks": [item for item in sinks if item["master"] == BANK_MASTER],
            "gated": [item for item in sinks if item["gate"] and item["master"] != BANK_MASTER],
            "rest": [item for item in sinks if not item["gate"] and item["master"] != BANK_MASTER],
        }
        for group, items in groups.items():
            if not items:
                outcome.note(f"no {group} sinks on {clock} at {corner}")
                continue
            low, mean, high, skew = spread(items)
            outcome.figure(f"{label}_{group}_insertion_{corner}_ps", high)
            outcome.figure(f"{label}_{group}_skew_{corner}_ps", skew)
            rows.append([corner, clock, group, len(items), f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}",
                         f"{max(item['late'] for item in items):.1f}"])
        if len(groups["banks"]) != BANKS:
            outcome.miss(f"{len(groups['banks'])} {BANK_MASTER} clock pins on {clock}, not {BANKS}")
        if max(midway(item) for item in sinks) > INSERTION_LIMIT_PS:
            worst = max(sinks, key=midway)
            outcome.miss(f"insertion delay {midway(worst):.1f} ps at {corner} ({worst['pin']}), "
                         f"above {INSERTION_LIMIT_PS:.0f} ps")
        if spread(sinks)[3] > SKEW_LIMIT_PS:
            outcome.miss(f"skew {spread(sinks)[3]:.1f} ps at {corner}, above {SKEW_LIMIT_PS:.0f} ps")

    return rows


def judge_ports(outcome, corner, trace, names):
    """Mean arrival of the core port registers, midway between early and late as the SDC's own reference is."""
    by_name = {item["inst"]: item for item in trace["sinks"]}
    missing = [name for name in names if name not in by_name]
    if missing:
        raise measure.CannotRun(f"{len(missing)} listed port registers are not on {CORE_CLOCK}, such as {missing[0]}")
    port_mean = statistics.fmean(midway(by_name[name]) for name in names)
    latest = max(by_name[name]["late"] for name in names)
    outcome.figure(f"core_port_mean_{corner}_ps", port_mean)
    outcome.figure(f"core_port_offset_{corner}_ps", port_mean - NEIGHBOUR_INSERTION_PS)
    if corner == PORT_MEAN_CORNER and not PORT_MEAN_FLOOR_PS <= port_mean <= NEIGHBOUR_INSERTION_PS:
        outcome.miss(f"core port registers' mean arrival {port_mean:.1f} ps at {corner}, outside "
                     f"{PORT_MEAN_FLOOR_PS:.0f} to {NEIGHBOUR_INSERTION_PS:.0f} ps")
    return [corner, len(names), f"{port_mean:.1f}", f"{latest:.1f}", f"{port_mean - NEIGHBOUR_INSERTION_PS:+.1f}"]


def read_port_registers(path):
    """The flow's list of core port registers, one instance name a line."""
    with open(measure.existing(path, "port register list")) as file:
        names = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    if not names:
        raise measure.CannotRun(f"{path} lists no port register")
    if len(set(names)) != len(names):
        raise measure.CannotRun(f"{path} lists a register twice")
    return names


def body(outcome, arguments):
    outcome.read("database", arguments.db)
    outcome.read("SDC", arguments.sdc)
    outcome.read("settings", arguments.settings)
    outcome.read("parasitics", arguments.spef or "estimated from placement")
    if not arguments.port_registers:
        raise measure.CannotRun("no port register list given (--port-registers)")
    outcome.read("port registers", arguments.port_registers)
    port_names = read_port_registers(arguments.port_registers)
    for path, what in ((arguments.db, "database"), (arguments.sdc, "SDC"), (arguments.settings, "settings file")):
        measure.existing(path, what)
    if arguments.spef:
        measure.existing(arguments.spef, "SPEF")
    corners = arguments.corners.split(",")
    unknown = [corner for corner in corners if corner not in CORNERS]
    if unknown or not corners:
        raise measure.CannotRun(f"unknown corners {unknown}; they are {', '.join(CORNERS)}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)

    with tempfile.TemporaryDirectory() as folder:
        facts = {corner: run_session(arguments, corner, folder) for corner in corners}

    rows = []
    ports = []
    gates = {}
    for corner in corners:
        for clock, label in ((CORE_CLOCK, "core"), (CHANNEL_CLOCK, "channel")):
            trace = facts[corner]["clocks"][clock]
            rows += judge_clock(outcome, corner, clock, trace, label)
            if clock == CORE_CLOCK:
                ports.append(judge_ports(outcome, corner, trace, port_names))
            if not trace["tree_cells"]:
                text = f"no clock tree at {corner}: {clock} reaches its {len(trace['sinks'])} sinks through no buffer"
                if clock == CORE_CLOCK:
                    outcome.miss(text)
                else:
                    outcome.note(text)
            for gate in trace["gates"]:
                behind = [item for item in trace["sinks"] if item["gate"] == gate["name"]]
                entry = gates.setdefault(gate["name"], {"sinks": len(behind)})
                if behind:
                    low, _, high, _ = spread(behind)
                    entry[corner] = f"{gate['late']:.0f} / {low:.0f}-{high:.0f}"
                else:
                    entry[corner] = f"{gate['late']:.0f} / none"
        for clock in (CORE_CLOCK, CHANNEL_CLOCK):
            lines = [line for line in facts[corner]["clocks"][clock]["tool_report"].splitlines() if line.strip()]
            outcome.quote(f"report_clock_latency -clock {clock} at {corner}", lines)

    outcome.table("Arrival of the rising edge at the sinks, midway between early and late, and the latest late "
                  "arrival (ps)",
                  ["corner", "clock", "group", "sinks", "min", "mean", "max", "skew", "late max"], rows)
    outcome.table("Clock gates: late arrival at the gate / midway range behind it (ps)",
                  ["gate", "sinks"] + corners,
                  [[name, entry["sinks"]] + [entry.get(corner, "-") for corner in corners]
                   for name, entry in sorted(gates.items())])
    outcome.table(f"Core port registers, mean of early and late arrival, latest late arrival, "
                  f"and the mean's distance from {NEIGHBOUR_INSERTION_PS:.0f} ps",
                  ["corner", "registers", "mean", "latest", "offset"], ports)
    outcome.note("insertion and skew use the arrival midway between early and late with the SDC's derates; "
                 "bank clock pins load the tree "
                 "with the fakerams' typical-only pin capacitance at every corner, so their arrivals are estimates")
    outcome.note(f"parasitics: {facts[corners[0]]['parasitics']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="database after clock tree synthesis (4_cts.odb or 6_final.odb)")
    parser.add_argument("--settings", required=True, help="the flow's resolved variables (vars.sh)")
    parser.add_argument("--sdc", default=os.path.join(measure.REPOSITORY, "flow", "constraints", "func.sdc"))
    parser.add_argument("--port-registers",
                        help="the core port registers that the clock tree step lists (port_registers.txt)")
    parser.add_argument("--spef", help="parasitics of a routed database; without it they are estimated from placement")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--report", default=os.path.join(measure.REPOSITORY, "build", "checks", "clock_tree.rpt"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each corner")
    parser.add_argument("--session", choices=sorted(CORNERS), help=argparse.SUPPRESS)
    parser.add_argument("--facts", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.session:
        try:
            session(arguments)
        except measure.CannotRun as error:
            print(f"clock_tree: {error}", file=sys.stderr)
            return measure.CANNOT_RUN
        return 0
    outcome = measure.Outcome("clock_tree", arguments.report)
    return measure.run(outcome, lambda outcome: body(outcome, arguments))


if __name__ == "__main__":
    sys.exit(main())
