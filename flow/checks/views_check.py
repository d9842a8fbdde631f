"""Read-back of the abstract and timing models of bch_decoder against the RTL and the flat layout."""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure

CORNERS = {"SS": "WC_NLDM_LIB_FILES", "TT": "TC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
TOP = "bch_decoder"
WRAPPER = "bch_decoder_wrapper"
INSTANCE = "u_block"
SUPPLY_LAYER = "M7"
SUPPLIES = ("VDD", "VSS")
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# The compared paths: the host ready input into its registers, and the
# output stage's valid register out to its port, both on clk_core
CLOCK = "clk_core"
PERIOD_PS = 1111.0
INPUT_PORT = "out_ready"
OUTPUT_PORT = "out_valid"
LOAD_FF = 5.0

# A model written as make views does matches the flat setup and hold checks
# exactly and the clock-to-output within a picosecond. One written without
# reading the SPEF again after the SDC was 14 ps late on out_valid at SS.
LIMIT_PS = 5.0

FIGURES = {
    "input_setup": ("max", max),
    "input_hold": ("min", max),
    "output_late": ("max", max),
    "output_early": ("min", min),
}

COMPARED_SDC = f"""
set_cmd_units -time ps -capacitance fF
create_clock -name clk_core -period {PERIOD_PS} [get_ports clk_core]
create_clock -name clk_ch -period {2 * PERIOD_PS} [get_ports clk_ch]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {{scan_mode scan_en}}]
set_input_delay 0 -clock {CLOCK} [get_ports {INPUT_PORT}]
set_output_delay 0 -clock {CLOCK} [get_ports {OUTPUT_PORT}]
set_load {LOAD_FF} [get_ports {OUTPUT_PORT}]
"""

# Slack of the worst path of each figure, in ps; nothing where no path exists
FIGURES_TCL = f"""
proc slacks {{args}} {{
  set found {{}}
  foreach end [find_timing_paths {{*}}$args] {{
    lappend found [get_property $end slack]
  }}
  return $found
}}
puts "FIGURE input_setup [slacks -from [get_ports {INPUT_PORT}] -path_delay max]"
puts "FIGURE input_hold [slacks -from [get_ports {INPUT_PORT}] -path_delay min]"
puts "FIGURE output_late [slacks -to [get_ports {OUTPUT_PORT}] -path_delay max]"
puts "FIGURE output_early [slacks -to [get_ports {OUTPUT_PORT}] -path_delay min]"
"""


def as_figure(name, slack):
    """The port's own figure from the slack against a zero external delay: setup, hold or clock-to-output."""
    return {"input_setup": PERIOD_PS - slack, "input_hold": -slack,
            "output_late": PERIOD_PS - slack, "output_early": slack}[name]


def tcl_path(path):
    return "{" + path + "}"


def run_tool(command, script, folder, name, timeout):
    """Runs one session and returns its output lines; it must end with DONE."""
    path = os.path.join(folder, f"{name}.tcl")
    with open(path, "w") as file:
        file.write(script + '\nputs "DONE"\n')
    log = os.path.join(folder, f"{name}.log")
    try:
        result = subprocess.run(command + [path], capture_output=True, text=True, timeout=timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        raise measure.CannotRun(f"the {name} session took more than {timeout} s")
    except OSError as error:
        raise measure.CannotRun(f"{command[0]} did not start: {error}")
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise measure.CannotRun(f"the {name} session ended with status {result.returncode} ({log}): " + " | ".join(tail))
    return lines


def tagged(lines, tag):
    return [line.split()[1:] for line in lines if line.split()[:1] == [tag]]


# RTL ports

def rtl_ports(arguments, settings, folder):
    """{bit name: direction} of the top's ports, elaborated from the RTL by Yosys."""
    with open(measure.existing(arguments.design, "design.json")) as file:
        design = json.load(file)
    root = os.path.dirname(os.path.abspath(arguments.design))
    sources = [os.path.join(root, name) for name in design["files"]]
    macros = os.path.join(root, "rtl", "macros")
    sources += sorted(os.path.join(macros, name) for name in os.listdir(macros) if name.endswith(".sv"))
    # The clock gate wrapper instantiates the kit's ICG, which Yosys takes from its Liberty
    cells = [path for path in measure.setting(settings, CORNERS["TT"]).split() if "_SEQ_RVT_" in path]
    if len(cells) != 1:
        raise measure.CannotRun(f"expected one RVT sequential library at TT, found {len(cells)}")
    output = os.path.join(folder, "ports.json")
    script = (f"read_liberty -lib {measure.existing(cells[0], 'Liberty file')}; "
              f"read_slang {' '.join(measure.existing(path, 'RTL file') for path in sources)} --top {TOP}; "
              f"select -module {TOP}; write_json -selected {output}")
    log = os.path.join(folder, "yosys.log")
    try:
        result = subprocess.run([arguments.yosys, "-q", "-l", log, "-p", script], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise measure.CannotRun(f"yosys did not finish: {error}")
    if result.returncode != 0 or not os.path.isfile(output):
        raise measure.CannotRun(f"yosys could not elaborate the RTL ({log})")
    with open(output) as file:
        module = json.load(file)["modules"].get(TOP)
    if not module or not module.get("ports"):
        raise measure.CannotRun(f"yosys gives no ports for {TOP}")
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        for index in range(width):
            ports[f"{name}[{index + offset}]" if width > 1 else name] = port["direction"]
    return module["ports"], ports


def write_wrapper(ports, path):
    declarations = []
    connections = []
    for name, port in ports.items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        bits = f"[{width - 1 + offset}:{offset}] " if width > 1 else ""
        declarations.append(f"  {port['direction']} {bits}{name}")
        connections.append(f"    .{name}({name})")
    with open(path, "w") as file:
        file.write(f"module {WRAPPER} (\n" + ",\n".join(declarations) + "\n);\n"
                   f"  {TOP} {INSTANCE} (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def compare_pins(outcome, view, found, expected):
    """found and expected are {bit name: direction}."""
    for name in sorted(set(expected) - set(found)):
        outcome.miss(f"{view}: RTL port {name} has no pin")
    for name in sorted(set(found) - set(expected)):
        outcome.miss(f"{view}: pin {name} is no RTL port")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            outcome.miss(f"{view}: pin {name} is an {found[name]}, the RTL port an {expected[name]}")


# Abstract

ABSTRACT_TCL = """
read_lef {tech}
read_lef {lef}
read_verilog {wrapper}
if {{[catch {{link_design {top}}} message]}} {{
  puts "LINK [join [split $message \\n]]"
}}
set db [ord::get_db]
set master [$db findMaster {macro}]
if {{$master eq "NULL"}} {{
  puts "NOMACRO"
}} else {{
  puts "MACRO [$master getType] [$master getWidth] [$master getHeight] [[$db getTech] getDbUnitsPerMicron]"
  foreach mterm [$master getMTerms] {{
    puts "TERM [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {{
      foreach box [$mpin getGeometry] {{
        puts "SHAPE [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }}
    }}
  }}
  foreach box [$master getObstructions] {{
    puts "OBS [[$box getTechLayer] getName]"
  }}
}}
set block [[$db getChip] getBlock]
if {{$block ne "NULL"}} {{
  set instance [$block findInst {instance}]
  if {{$instance ne "NULL"}} {{
    puts "INSTANCE [[$instance getMaster] getName]"
  }}
}}
"""

LAYOUT_TCL = """
set block [ord::get_db_block]
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "PORT [$bterm getName] [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]"
    }
  }
}
"""


def judge_abstract(outcome, lef_path, lines, layout, expected):
    for words in tagged(lines, "LINK"):
        outcome.miss(f"abstract: the wrapper does not link on {lef_path}: {' '.join(words)}")
    if tagged(lines, "NOMACRO"):
        outcome.miss(f"abstract: {lef_path} holds no macro {TOP}")
        return
    kind, width, height, micron = tagged(lines, "MACRO")[0]
    if kind != "BLOCK":
        outcome.miss(f"abstract: {TOP} is of class {kind}, not BLOCK")
    die = [int(value) for value in tagged(layout, "DIE")[0]]
    size = (int(width), int(height))
    if size != (die[2] - die[0], die[3] - die[1]):
        outcome.miss(f"abstract: size {size[0]} by {size[1]} differs from the die's {die[2] - die[0]} by {die[3] - die[1]}")
    instance = tagged(lines, "INSTANCE")
    if not instance or instance[0][0] != TOP:
        outcome.miss(f"abstract: the wrapper's {INSTANCE} is not bound to the macro {TOP}")

    terms = {name: (direction, use) for name, direction, use in tagged(lines, "TERM")}
    signals = {name: direction.lower() for name, (direction, use) in terms.items() if use not in ("POWER", "GROUND")}
    compare_pins(outcome, "abstract", signals, expected)
    for net, use in zip(SUPPLIES, ("POWER", "GROUND")):
        if terms.get(net, (None, None))[1] != use:
            outcome.miss(f"abstract: no {use.lower()} pin {net}")

    # Every pin as the layout places it, on its layer and side
    shapes = {}
    for name, layer, *box in tagged(lines, "SHAPE"):
        shapes.setdefault(name, set()).add((layer, *map(int, box)))
    placed = {}
    for name, layer, *box in tagged(layout, "PORT"):
        placed.setdefault(name, set()).add((layer, *map(int, box)))
    for name in sorted(set(shapes) & set(placed)):
        if shapes[name] != placed[name]:
            outcome.miss(f"abstract: pin {name} has shapes {sorted(shapes[name])[:2]}, the layout "
                         f"{sorted(placed[name])[:2]}")
    for net in SUPPLIES:
        layers = {shape[0] for shape in shapes.get(net, ())}
        if layers != {SUPPLY_LAYER}:
            outcome.miss(f"abstract: {net} pin shapes are on {sorted(layers) or 'no layer'}, not {SUPPLY_LAYER} alone")

    blocked = {words[0] for words in tagged(lines, "OBS")}
    for layer in BLOCKED_LAYERS:
        if layer not in blocked:
            outcome.miss(f"abstract: no obstruction on {layer}")
    outcome.figure("abstract_signal_pins", len(signals), 0)
    outcome.figure("abstract_supply_straps", sum(len(shapes.get(net, ())) for net in SUPPLIES), 0)


# Timing models against the flat layout

MODEL_TCL = """
read_liberty {lib}
read_verilog {wrapper}
if {{[catch {{link_design {top}}} message]}} {{
  puts "LINK [join [split $message \\n]]"
}}
foreach pin [get_pins {instance}/*] {{
  puts "PIN [get_full_name $pin] [get_property $pin direction]"
}}
source {sdc}
{figures}
"""

FLAT_TCL = """
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_db {db}
source {sdc}
read_spef {spef}
{figures}
{layout}
"""


def figures_of(lines):
    found = {}
    for name, *values in tagged(lines, "FIGURE"):
        found[name] = [as_figure(name, float(value)) for value in values]
    return found


def model_session(arguments, corner, wrapper, sdc, folder):
    lib = measure.existing(os.path.join(arguments.views, f"{TOP}_{corner}.lib"), f"{corner} timing model")
    script = MODEL_TCL.format(lib=tcl_path(lib), wrapper=tcl_path(wrapper), top=WRAPPER, instance=INSTANCE,
                              sdc=tcl_path(sdc), figures=FIGURES_TCL)
    return lib, run_tool([arguments.sta, "-no_init", "-no_splash", "-exit"], script, folder, f"model_{corner}",
                         arguments.timeout)


def flat_session(arguments, settings, corner, sdc, folder):
    libraries = measure.setting(settings, CORNERS[corner]).split() + settings.get("ADDITIONAL_LIBS", "").split()
    spef = measure.existing(os.path.join(arguments.views, f"{TOP}_{corner}.spef"), f"{corner} SPEF")
    script = FLAT_TCL.format(libraries=" ".join(measure.existing(path, "Liberty file") for path in libraries),
                             db=tcl_path(measure.existing(arguments.db, "database")), spef=tcl_path(spef),
                             sdc=tcl_path(sdc), figures=FIGURES_TCL, layout=LAYOUT_TCL)
    command = [arguments.openroad, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit"]
    return spef, run_tool(command, script, folder, f"flat_{corner}", arguments.timeout)


def judge_model(outcome, corner, lines, flat, expected):
    for words in tagged(lines, "LINK"):
        outcome.miss(f"model {corner}: the wrapper does not link: {' '.join(words)}")
    prefix = f"{INSTANCE}/"
    pins = {name[len(prefix):]: direction for name, direction in tagged(lines, "PIN") if name.startswith(prefix)}
    # write_timing_model lists the supply ports as plain inputs without arcs
    for supply in SUPPLIES:
        pins.pop(supply, None)
    compare_pins(outcome, f"model {corner}", pins, expected)

    modelled = figures_of(lines)
    flat_figures = figures_of(flat)
    rows = []
    for name, (side, worst) in FIGURES.items():
        if not flat_figures.get(name):
            raise measure.CannotRun(f"the flat layout has no {side} path for {name} at {corner}")
        reference = worst(flat_figures[name])
        port = INPUT_PORT if name.startswith("input") else OUTPUT_PORT
        if not modelled.get(name):
            outcome.miss(f"model {corner}: no {name.split('_')[1]} path at {port} ({name})")
            rows.append([corner, name, f"{reference:.2f}", "-", "-"])
            continue
        value = worst(modelled[name])
        difference = value - reference
        rows.append([corner, name, f"{reference:.2f}", f"{value:.2f}", f"{difference:+.2f}"])
        outcome.figure(f"views_{name}_{corner}_gap_ps", difference, 2)
        if abs(difference) > LIMIT_PS:
            outcome.miss(f"model {corner}: {port} {name.split('_')[1]} {value:.2f} ps against "
                         f"{reference:.2f} flat ({difference:+.2f}, limit {LIMIT_PS:.0f}) ({name})")
    return rows


def body(outcome, arguments):
    settings = measure.read_settings(arguments.settings)
    corners = arguments.corners.split(",")
    if not corners or any(corner not in CORNERS for corner in corners):
        raise measure.CannotRun(f"corners are {', '.join(CORNERS)}, not {arguments.corners}")
    tech = measure.existing(measure.setting(settings, "TECH_LEF"), "technology LEF")
    lef = measure.existing(os.path.join(arguments.views, f"{TOP}.lef"), "abstract")
    outcome.read("abstract", lef)
    outcome.read("database", arguments.db)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)

    # Session scripts and logs stay beside the report
    folder = os.path.splitext(os.path.abspath(arguments.report))[0] + "_sessions"
    os.makedirs(folder, exist_ok=True)
    ports, expected = rtl_ports(arguments, settings, folder)
    outcome.read("RTL ports", f"{TOP} in {arguments.design}, {len(expected)} bits")
    wrapper = os.path.join(folder, "wrapper.v")
    write_wrapper(ports, wrapper)
    sdc = os.path.join(folder, "compared.sdc")
    with open(sdc, "w") as file:
        file.write(COMPARED_SDC)

    # The flat sessions take minutes each, so they run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(corners) + 1) as pool:
        flats = {corner: pool.submit(flat_session, arguments, settings, corner, sdc, folder) for corner in corners}
        abstract = run_tool([arguments.openroad, "-no_init", "-no_splash", "-exit"],
                            ABSTRACT_TCL.format(tech=tcl_path(tech), lef=tcl_path(lef), wrapper=tcl_path(wrapper),
                                                top=WRAPPER, macro=TOP, instance=INSTANCE),
                            folder, "abstract", arguments.timeout)
        models = {corner: model_session(arguments, corner, wrapper, sdc, folder) for corner in corners}
        flat = {corner: future.result() for corner, future in flats.items()}

    judge_abstract(outcome, lef, abstract, flat[corners[0]][1], expected)
    rows = []
    for corner in corners:
        outcome.read(f"model {corner}", models[corner][0])
        outcome.read(f"SPEF {corner}", flat[corner][0])
        rows += judge_model(outcome, corner, models[corner][1], flat[corner][1], expected)

    outcome.table(f"Port paths on {CLOCK}, flat layout against the model (ps)",
                  ["corner", "figure", "flat", "model", "difference"], rows)
    for row in rows:
        print(f"{row[0]} {row[1]}: flat {row[2]} model {row[3]} difference {row[4]}")
    outcome.note(f"{INPUT_PORT} setup and hold and {OUTPUT_PORT} clock-to-output, with zero external delay, "
                 f"{LOAD_FF:.0f} fF on {OUTPUT_PORT} and no port driver, each held to {LIMIT_PS:.0f} ps of the flat figure")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with bch_decoder.lef, bch_decoder_CORNER.lib and .spef")
    parser.add_argument("--db", required=True, help="final database (6_final.odb)")
    parser.add_argument("--settings", required=True, help="the flow's vars.sh")
    parser.add_argument("--design", default=os.path.join(measure.REPOSITORY, "design.json"))
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--report", help="report file (default build/checks/views_check.rpt)")
    arguments = parser.parse_args()
    outcome = measure.Outcome("views_check", arguments.report)
    arguments.report = outcome.report
    return measure.run(outcome, lambda outcome: body(outcome, arguments))


if __name__ == "__main__":
    sys.exit(main())
