"""Clock wire resistance and capacitance per micron fitted to a routed tree and its SPEF (the CLOCK_WIRE_* of cts.mk)."""

import argparse
import os
import statistics
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure

# Late arrival at every register and macro clock pin, and the wire
# capacitance of every clock net, in one openroad session
SESSION_TCL = r"""
source $::env(FIT_SETTINGS)
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(FIT_DB)
read_sdc $::env(FIT_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
if {$::env(FIT_SPEF) ne ""} {
  read_spef $::env(FIT_SPEF)
} else {
  set_wire_rc -clock -resistance $::env(FIT_RES) -capacitance $::env(FIT_CAP)
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set out [open $::env(FIT_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
  } elseif {[regexp {^(SDFH|DFF|ASYNC)} [$master getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set name "[$inst getName]/[[$pin getMTerm] getName]"
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set late ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop} [$path tag]]} {
      set time [$path arrival]
      if {$late eq "" || $time > $late} {
        set late $time
      }
    }
  }
  $paths finish
  if {$late ne ""} {
    puts $out "arrival $late"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 5 [$net getName]
  set text [sta::redirect_string_end]
  if {[regexp {Wire capacitance:\s+([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> wire]} {
    puts $out "wire $wire"
  }
}
close $out
"""


def session(arguments, folder, resistance=None, capacitance=None):
    out = os.path.join(folder, "facts.txt")
    script = os.path.join(folder, "session.tcl")
    with open(script, "w") as file:
        file.write(SESSION_TCL)
    env = dict(os.environ, FIT_SETTINGS=arguments.settings, FIT_DB=arguments.db, FIT_SDC=arguments.sdc,
               FIT_SPEF=arguments.spef if resistance is None else "", FIT_RES=str(resistance or 0),
               FIT_CAP=str(capacitance or 0), FIT_OUT=out)
    result = subprocess.run([arguments.openroad, "-exit", "-no_splash", "-threads", str(arguments.threads), script],
                            env=env, capture_output=True, text=True, timeout=arguments.timeout)
    if result.returncode != 0 or not os.path.isfile(out):
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        raise measure.CannotRun(f"openroad ended with status {result.returncode}: {tail}")
    arrivals, wire = [], 0.0
    with open(out) as file:
        for line in file:
            kind, value = line.split()
            if kind == "arrival":
                arrivals.append(float(value) * 1e12)
            else:
                wire += float(value)
    os.remove(out)
    if not arrivals:
        raise measure.CannotRun("no clk_core sink has an arrival")
    return statistics.fmean(arrivals), wire, arrivals


def body(outcome, arguments):
    for path, what in ((arguments.db, "database"), (arguments.spef, "SPEF"), (arguments.sdc, "SDC"),
                       (arguments.settings, "settings file (vars.tcl)")):
        outcome.read(what, measure.existing(path, what))
    with tempfile.TemporaryDirectory() as folder:
        routed_mean, routed_wire, routed = session(arguments, folder)

        # Capacitance first, from the clock nets' total wire capacitance, then
        # the resistance that gives the routed mean arrival, by bisection
        capacitance, resistance = arguments.start_cap, arguments.start_res
        rows = []
        for _ in range(3):
            mean, wire, _ = session(arguments, folder, resistance, capacitance)
            rows.append([f"{resistance:.4f}", f"{capacitance:.4f}", f"{wire:.1f}", f"{mean - routed_mean:+.2f}"])
            capacitance *= routed_wire / wire
        low, high = 0.002, 0.05
        for _ in range(arguments.steps):
            resistance = (low + high) / 2
            mean, wire, estimated = session(arguments, folder, resistance, capacitance)
            rows.append([f"{resistance:.4f}", f"{capacitance:.4f}", f"{wire:.1f}", f"{mean - routed_mean:+.2f}"])
            if abs(mean - routed_mean) < 0.5:
                break
            if mean > routed_mean:
                high = resistance
            else:
                low = resistance
        else:
            outcome.miss(f"no resistance within 0.5 ps of the routed mean arrival after {arguments.steps} steps")

    errors = [estimate - route for estimate, route in zip(estimated, routed)]
    outcome.table("Fit steps (kohm/um, fF/um, fF, ps)", ["resistance", "capacitance", "clock wire cap",
                                                         "mean arrival - routed"], rows)
    outcome.figure("clock_wire_res_kohm_per_um", resistance, 4)
    outcome.figure("clock_wire_cap_ff_per_um", capacitance, 4)
    outcome.figure("routed_mean_arrival_ps", routed_mean)
    outcome.figure("fit_error_min_ps", min(errors))
    outcome.figure("fit_error_max_ps", max(errors))
    outcome.note(f"routed clock wire capacitance {routed_wire:.1f} fF over {len(routed)} clk_core sinks at SS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="its parasitics")
    parser.add_argument("--settings", required=True, help="the flow's resolved variables (vars.tcl)")
    parser.add_argument("--sdc", default=os.path.join(measure.REPOSITORY, "flow", "constraints", "func.sdc"))
    parser.add_argument("--start-res", type=float, default=0.0193, help="M5's figure in the platform's setRC.tcl")
    parser.add_argument("--start-cap", type=float, default=0.1716, help="as above")
    parser.add_argument("--steps", type=int, default=8)
    parser.add_argument("--report", default=os.path.join(measure.REPOSITORY, "build", "checks", "clock_wire_fit.rpt"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    outcome = measure.Outcome("clock_wire_fit", arguments.report)
    return measure.run(outcome, lambda outcome: body(outcome, arguments))


if __name__ == "__main__":
    sys.exit(main())
