#!/usr/bin/env python3
"""Scan shift simulation of the placed bch_decoder netlist through every chain."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Exit status: 0 pass, 1 a check failed, 2 the run could not be made
PASSED, FAILED, BROKEN = 0, 1, 2

# walking one, walking zero, then random bits of a seed per chain
PATTERN_RANDOM_BITS = 64
TAIL_SHIFTS = 8

# The kit's models give these for their timing checks, which a zero-delay run does not use.
KNOWN_COMPILER_NOTE = re.compile(r"asap7sc7p5t_SEQ_RVT_TT_\d+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported")

# The kit has Verilog models for its R cells only; the L and SL cells have the same
# functions, so the simulated copy names the R cell.
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL)$")


def stop(code, message):
    print(f"scan-shift: {message}")
    sys.exit(code)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        stop(BROKEN, f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        stop(BROKEN, f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    return result


def r_cell(master):
    return THRESHOLD_SUFFIX.sub("_ASAP7_75t_R", master)


class Netlist:
    """The flat top module as OpenROAD writes it: ports, assigns and cell instances."""

    STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

    def __init__(self, text):
        self.text = text
        self.inputs = set()
        self.aliases = {}
        self.instances = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output"):
                self.declare(keyword, statement)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.fullmatch(r"assign (\S+) = (\S+)", statement)
                if not match:
                    stop(BROKEN, f"unparsed assign: {statement}")
                self.aliases[match.group(1)] = match.group(2)
            else:
                match = self.STATEMENT.match(statement)
                if not match:
                    stop(BROKEN, f"unparsed netlist statement: {statement[:120]}")
                master, name, pins = match.groups()
                self.instances[name.lstrip("\\")] = (master, dict(self.PIN.findall(pins)))

    def declare(self, keyword, statement):
        match = re.fullmatch(r"(input|output)(?: \[(\d+):(\d+)\])? (\w+)", statement)
        if not match:
            stop(BROKEN, f"unparsed port: {statement}")
        if keyword != "input":
            return
        _, high, low, name = match.groups()
        if high is None:
            self.inputs.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                self.inputs.add(f"{name}[{bit}]")

    def drivers(self, outputs):
        found = {}
        for name, (master, pins) in self.instances.items():
            for pin in outputs.get(r_cell(master), ()):
                if pins.get(pin):
                    found[pins[pin]] = (name, pin)
        return found


def model_outputs(paths):
    """Output pins of every module in the model files."""
    outputs = {}
    for path in paths:
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", path.read_text(), re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", module.group(2)):
                names.update(re.findall(r"(\w+)\s*(?:,|$)", declaration.group(1).strip()))
            outputs[module.group(1)] = names
    return outputs


def trace(netlist, drivers, chain):
    """Flops from scan_in to scan_out and the inversions on the way, or a fault."""
    net = chain["scan_out"]
    flops = []
    inversions = 0
    seen = set()
    while True:
        net = netlist.aliases.get(net, net)
        if net == chain["scan_in"]:
            return list(reversed(flops)), inversions, None
        if not net:
            return None, None, f"an SI pin is open, {len(flops)} flops from the output"
        if net in netlist.inputs:
            return None, None, f"reaches input {net} after {len(flops)} flops from the output"
        if net in seen:
            return None, None, f"loops at net {net}"
        seen.add(net)
        if net not in drivers:
            return None, None, f"net {net} has no driver, {len(flops)} flops from the output"
        name, pin = drivers[net]
        master, pins = netlist.instances[name]
        if master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif master.startswith("INV"):
            inversions += 1
            net = pins.get("A", "")
        else:
            return None, None, f"net {net} is driven by {master} {name}"


def break_chains(netlist, drivers, chains, cut, skip):
    """Netlist text with one chain cut and another short of one flop, for the bad run."""
    text = netlist.text
    for index, how in ((cut, "cut"), (skip, "skip")):
        if index is None:
            continue
        flops, _, fault = trace(netlist, drivers, chains[index])
        if fault:
            stop(BROKEN, f"chain {chains[index]['name']} cannot be broken, it is already faulty: {fault}")
        middle = len(flops) // 2
        name = flops[middle]
        if how == "cut":
            new_net = ""
        else:
            new_net = netlist.instances[flops[middle - 2]][1]["QN"]
        master = netlist.instances[name][0]
        written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
        statement = re.compile(r"(" + re.escape(master) + r"\s+" + re.escape(written) + r"\s*\([^;]*?\.SI\()[^()]*(\))", re.S)
        text, count = statement.subn(lambda match: match.group(1) + new_net + match.group(2), text)
        if count != 1:
            stop(BROKEN, f"could not edit the SI pin of {name}")
        print(f"scan-shift: chain {chains[index]['name']} {'cut' if how == 'cut' else 'skips a flop'} "
              f"at the SI pin of {name}, flop {middle + 1} of {len(flops)}")
    return text


def pattern(index):
    generator = random.Random(index)
    bits = [1] + [0] * 15 + [0] + [1] * 15
    bits += [generator.randrange(2) for _ in range(PATTERN_RANDOM_BITS)]
    return bits


def check_chain(chain, column, responses, bits):
    """Compare scan_out of one chain with the pattern delayed by its length."""
    length = len(chain["cells"])
    polarity = chain["inversions"] % 2
    measured = next((shift for shift, line in enumerate(responses) if line[column] in "01"), None)
    faults = []
    for shift, line in enumerate(responses):
        position = shift - length
        expected = str(bits[position] ^ polarity) if 0 <= position < len(bits) else "x"
        if line[column] != expected:
            faults.append(f"after {shift} shifts scan_out is {line[column]}, not {expected}")
            break
    return measured, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="placed database (.odb) or its Verilog netlist")
    parser.add_argument("--chains", type=Path, help="the flow's chain record (default: scan_chains.json beside the design)")
    parser.add_argument("--build", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="cut this chain at its middle flop and expect the run to fail on it")
    parser.add_argument("--skip", type=int, metavar="CHAIN", help="make this chain skip its middle flop and expect the run to fail on it")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    model_dir = flow_home / "platforms/asap7/verilog/stdcell"
    cell_models = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [model_dir / "empty.v"]
    macro_models = sorted((ROOT / "rtl/macros").glob("*.sv"))
    if len(cell_models) == 1 or not cell_models[-1].is_file() or not macro_models:
        stop(BROKEN, f"the cell models under {model_dir} or the macro models are missing")

    # netlist
    if not args.design.is_file():
        stop(BROKEN, f"no placed design {args.design}")
    if args.design.suffix == ".odb":
        netlist_file = build / "placed.v"
        netlist_file.unlink(missing_ok=True)
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {{{args.design.resolve()}}}\nwrite_verilog {{{netlist_file}}}\n")
        result = run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], build / "openroad.log", 600)
        if result.returncode != 0 or not netlist_file.is_file():
            stop(BROKEN, f"openroad could not write the netlist, see {build / 'openroad.log'}")
    else:
        netlist_file = args.design
    netlist = Netlist(netlist_file.read_text())
    outputs = model_outputs(cell_models + macro_models)
    missing = sorted({r_cell(master) for master, _ in netlist.instances.values()} - set(outputs))
    if missing:
        stop(BROKEN, f"no model for {', '.join(missing)}")
    drivers = netlist.drivers(outputs)
    print(f"scan-shift: {netlist_file}: {len(netlist.instances)} instances")

    # the flow's chain record
    record = args.chains or args.design.resolve().parent / "scan_chains.json"
    if not record.is_file():
        stop(BROKEN, f"no chain record {record}")
    # odb escapes the brackets in instance names, the Verilog writer does not
    try:
        chains = json.loads(record.read_text())["chains"]
        for chain in chains:
            chain["cells"] = [name.replace("\\", "") for name in chain["cells"]]
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        stop(BROKEN, f"unreadable chain record {record}: {error}")
    if not chains or not all(isinstance(chain.get(key), str) for chain in chains for key in ("name", "scan_in", "scan_out")):
        stop(BROKEN, f"{record} lists no chain or a chain without its name and ports")
    for index in (args.cut, args.skip):
        if index is not None and not 0 <= index < len(chains):
            stop(BROKEN, f"there is no chain {index}")
    broken = {index for index in (args.cut, args.skip) if index is not None}

    text = netlist.text
    if broken:
        text = break_chains(netlist, drivers, chains, args.cut, args.skip)
        netlist = Netlist(text)
        drivers = netlist.drivers(outputs)

    # structure of each chain in the netlist, against the record
    faults = {}
    columns = {}
    for index, chain in enumerate(chains):
        match = re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"])
        if not match or int(match.group(1)) > 8:
            stop(BROKEN, f"chain {chain['name']} ends at {chain['scan_out']}, not a scan_out bit")
        columns[index] = 8 - int(match.group(1))
        faults[index] = []
        flops, inversions, fault = trace(netlist, drivers, chain)
        chain["inversions"] = len(chain["cells"]) if flops is None else inversions
        if fault:
            faults[index].append(f"netlist: {fault}")
        elif flops != chain["cells"]:
            pairs = zip(flops, chain["cells"])
            first = next((i for i, (a, b) in enumerate(pairs) if a != b), min(len(flops), len(chain["cells"])))
            faults[index].append(f"netlist: {len(flops)} flops, {len(chain['cells'])} in the record, "
                                 f"first difference at flop {first + 1}")

    # Every scan input starts a chain of the record, and every scan flop is on one.
    general = []
    scan_inputs = {name for name in netlist.inputs if name.startswith("scan_in[")}
    if scan_inputs != {chain["scan_in"] for chain in chains}:
        general.append(f"the record's chains start at {len(chains)} scan inputs, the netlist has {len(scan_inputs)}")
    scan_flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("SDFH")}
    on_chains = {name for chain in chains for name in chain["cells"]}
    if scan_flops != on_chains:
        general.append(f"{len(scan_flops - on_chains)} scan flops of the netlist are on no chain of the record, "
                       f"{len(on_chains - scan_flops)} flops of the record are not scan flops in the netlist")

    # stimulus: one column per scan_in bit, X before and after each chain's pattern
    patterns = {index: pattern(index) for index in range(len(chains))}
    shifts = max(len(chain["cells"]) for chain in chains) + len(patterns[0]) + TAIL_SHIFTS
    inputs = {}
    for index, chain in enumerate(chains):
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
        if not match or int(match.group(1)) > 8:
            stop(BROKEN, f"chain {chain['name']} starts at {chain['scan_in']}, not a scan_in bit")
        inputs[8 - int(match.group(1))] = patterns[index]
    lines = []
    for shift in range(shifts):
        line = ["x"] * 9
        for column, bits in inputs.items():
            if shift < len(bits):
                line[column] = str(bits[shift])
        lines.append("".join(line))
    stimulus = build / "stimulus.txt"
    stimulus.write_text("\n".join(lines) + "\n")

    # simulate
    simulated = build / "netlist_r.v"
    simulated.write_text(re.sub(r"^(\s*\w+?)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2", text, flags=re.M))
    image = build / "tb_scan.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "tb_scan", "-o", str(image), str(ROOT / "tests/scan/tb_scan.sv"),
               str(simulated)] + [str(path) for path in cell_models + macro_models]
    result = run(command, build / "compile.log", args.timeout)
    unexpected = [line for line in result.stdout.splitlines() if line.strip() and not KNOWN_COMPILER_NOTE.search(line)]
    for line in unexpected[:10]:
        print(f"scan-shift: compiler: {line}")
    if result.returncode != 0 or unexpected or not image.is_file():
        stop(BROKEN, f"iverilog failed or printed more than its known notes, see {build / 'compile.log'}")

    response_file = build / "response.txt"
    response_file.unlink(missing_ok=True)
    result = run(["vvp", "-n", str(image), f"+stimulus={stimulus}", f"+response={response_file}", f"+shifts={shifts}"],
                 build / "sim.log", args.timeout)
    printed = [line for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not printed or printed[0] != f"SCAN DONE {shifts} shifts" or len(printed) != 2 \
            or not re.fullmatch(r"\S+: \$finish called at \d+ \(1ps\)", printed[1]):
        stop(BROKEN, f"the simulation did not finish as expected, see {build / 'sim.log'}")
    responses = response_file.read_text().split()
    if len(responses) != shifts + 1 or not all(re.fullmatch(r"[01xz]{9}", line) for line in responses):
        stop(BROKEN, f"{response_file} does not hold {shifts + 1} lines of scan_out")

    # results
    print(f"scan-shift: {shifts} shifts, pattern of {len(patterns[0])} bits per chain")
    print(f"{'chain':8} {'ports':26} {'flops':>6} {'inverting':>9} {'known after':>11}  result")
    sim_failed = set()
    for index, chain in enumerate(chains):
        measured, sim_faults = check_chain(chain, columns[index], responses, patterns[index])
        if sim_faults:
            sim_failed.add(index)
        faults[index] += [f"simulation: {fault}" for fault in sim_faults]
        ports = f"{chain['scan_in']} to {chain['scan_out']}"
        known = "never" if measured is None else str(measured)
        print(f"{chain['name']:8} {ports:26} {len(chain['cells']):>6} {'yes' if chain['inversions'] % 2 else 'no':>9} "
              f"{known:>11}  {'; '.join(faults[index]) or 'ok'}")

    for fault in general:
        print(f"scan-shift: {fault}")

    if broken:
        if sim_failed == broken and not general and all(not faults[index] for index in range(len(chains)) if index not in broken):
            stop(PASSED, f"the simulation failed on the broken chains {sorted(broken)} and passed the others, as it must")
        stop(FAILED, f"the simulation failed on chains {sorted(sim_failed)}, not exactly on the broken ones {sorted(broken)}")
    if general or any(faults.values()):
        stop(FAILED, "FAIL")
    stop(PASSED, f"PASS, {len(chains)} chains, {sum(len(chain['cells']) for chain in chains)} flops")


if __name__ == "__main__":
    main()
