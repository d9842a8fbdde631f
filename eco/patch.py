"""Functional ECO: the changed registers' cones of the new netlist, copied into the layout.

Run with openroad -python. No tool computes a functional patch, so we take the registers
that eco/word_refresh.targets names, copy the fan-in cone of each from the synthesized
netlist of the new RTL into the routed database of the old one, and remove what the old
cones leave without a load. Cone leaves are registers, ports and macros, which keep their
names from one synthesis to the next. New flops are scan flops hung on the clock net of a
flop nearby under the same clock gate and put on that flop's scan chain right after it.
"""

import argparse
import glob
import json
import math
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, Simulator, lef_directions, liberty_functions  # noqa: E402

PREFIX = "eco_word_refresh_"
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def rtl_name(name):
    """A register's RTL name: the Yosys cell suffix and odb's escapes removed."""
    return SUFFIX.sub("", name.replace("\\", ""))


def fail(message):
    print(f"[ERROR ECO-0001] {message}")
    sys.exit(1)


class Patch:
    def __init__(self, block, netlist, db, simulator=None):
        self.simulator = simulator
        self.reused = 0
        self.new_values = {}
        self.db_nets = {}
        self.block = block
        self.netlist = netlist
        self.db = db
        self.copied = {}        # netlist net -> db net
        self.new_insts = []
        self.new_nets = []
        self.touched = set()    # db nets whose pins changed
        self.count = 0
        self.registers = {}     # RTL name -> db instance of every flop
        for inst in block.getInsts():
            if inst.getMaster().getName().startswith(("SDFH", "DFF")):
                self.registers.setdefault(rtl_name(inst.getName()), []).append(inst)

    def name(self, kind):
        self.count += 1
        return f"{PREFIX}{kind}_{self.count}"

    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            fail(f"no master {name}")
        return master

    def find_register(self, name):
        inst = self.block.findInst(db_name(name))
        if inst is not None:
            return inst
        candidates = self.registers.get(rtl_name(name), [])
        if len(candidates) != 1:
            fail(f"register {name} of the new netlist is not in the layout ({len(candidates)} of its RTL name)")
        return candidates[0]

    def output_net(self, iterm):
        net = iterm.getNet()
        if net is None:
            net = odb.dbNet_create(self.block, self.name("net"))
            self.new_nets.append(net)
            iterm.connect(net)
        self.touched.add(net.getName())
        return net

    def port_net(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            fail(f"no port {name} in the layout")
        net = bterm.getNet()
        # the input buffer that the flow puts on each port
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            for iterm in loads[0].getInst().getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    return iterm.getNet()
        return net

    def copy(self, net):
        """The db net that carries the new netlist's net, copying its cone."""
        net = self.netlist.resolve(net)
        if net in self.copied:
            return self.copied[net]
        if net.startswith("1'b"):
            tie = "TIEHIx1_ASAP7_75t_R" if net == "1'b1" else "TIELOx1_ASAP7_75t_R"
            inst = odb.dbInst_create(self.block, self.master(tie), self.name("tie"))
            self.new_insts.append(inst)
            result = self.output_net([iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0])
            self.copied[net] = result
            return result
        driver = self.netlist.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        if driver[0] == "<port>":
            result = self.port_net(driver[1])
            self.copied[net] = result
            return result
        cell, pin = driver
        master, pins = self.netlist.cells[cell]
        if self.simulator is not None and not self.netlist.is_sequential(master):
            value = self.new_value(net)
            if value in self.db_nets:
                result = self.db_nets[value]
                self.copied[net] = result
                self.touched.add(result.getName())
                self.reused += 1
                return result
        if self.netlist.is_sequential(master):
            if master.startswith("fakeram") or master.startswith("ICG"):
                inst = self.block.findInst(db_name(cell))
                if inst is None:
                    fail(f"no instance {cell} in the layout")
            else:
                inst = self.find_register(cell)
            iterm = inst.findITerm(pin)
            result = self.output_net(iterm)
            self.copied[net] = result
            return result
        inst = odb.dbInst_create(self.block, self.master(master), self.name("cell"))
        self.new_insts.append(inst)
        result = None
        for name, source in pins.items():
            iterm = inst.findITerm(name)
            if iterm is None:
                fail(f"no pin {name} on {master}")
            if self.netlist.directions[master][name] == "OUTPUT":
                made = self.output_net(iterm)
                self.copied[source] = made
                if source == net:
                    result = made
        self.copied[net] = result
        for name, source in pins.items():
            if self.netlist.directions[master][name] != "OUTPUT":
                target = self.copy(source)
                inst.findITerm(name).connect(target)
                self.touched.add(target.getName())
        return result


    # Logic of the layout that computes a function of the new netlist already is
    # taken over rather than copied. Functions are compared on 4,096 random values of
    # the registers, ports and memories, a quarter of them at even odds and the rest
    # biased towards 0 or 1, and only those that are neither nearly always 0 nor
    # nearly always 1 count. With 1,024 values at even odds alone, the acknowledgment
    # bits took over nets that differ only when the address is REFRESH_LIMIT's, and
    # sign-off's gate-level bench caught it. The bias did not reach that address, so
    # the logic that fed the changed registers before is never taken over: it is the
    # logic that the change replaces, and it differs only in the changed cases.
    # Equivalence checks then prove the result.
    def index_layout(self, replaced):
        values = {}
        for inst in self.block.getInsts():
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None \
                        and iterm.getNet().getName() not in replaced:
                    value = self.db_value(iterm.getNet(), values)
                    if value is not None and self.simulator.informative(value):
                        self.db_nets.setdefault(value, iterm.getNet())

    def db_value(self, net, values):
        return self.simulator.value(net.getName(), values, self.describe_db)

    def describe_db(self, name):
        net = self.block.findNet(name)
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return ("value", self.simulator.leaf(("port", inputs[0].getName())))
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return ("value", None)
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = drivers[0].getMTerm().getName()
        if pin not in self.simulator.functions.get(master, {}):
            return ("value", self.simulator.leaf(("pin", inst.getName().replace("\\", ""), pin)))
        return ("gate", master, pin, {iterm.getMTerm().getName(): iterm.getNet() and iterm.getNet().getName()
                                      for iterm in inst.getITerms() if iterm.isInputSignal()})

    def new_value(self, net):
        return self.simulator.value(self.netlist.resolve(net), self.new_values, self.describe_new)

    def describe_new(self, net):
        if net.startswith("1'b"):
            return ("value", self.simulator.mask if net == "1'b1" else 0)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("value", None)
        if driver[0] == "<port>":
            return ("value", self.simulator.leaf(("port", driver[1])))
        cell, pin = driver
        master, pins = self.netlist.cells[cell]
        if pin not in self.simulator.functions.get(master, {}):
            return ("value", self.simulator.leaf(("pin", cell, pin)))
        return ("gate", master, pin, {name: self.netlist.resolve(source) for name, source in pins.items()
                                      if self.netlist.directions[master][name] != "OUTPUT"})


def clock_sinks(net, seen=None):
    """Flops below a clock net, through the tree's buffers and inverters."""
    seen = seen if seen is not None else set()
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("BUF", "INV", "CKINV")):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None and out.getNet().getName() not in seen:
                    seen.add(out.getNet().getName())
                    sinks.extend(clock_sinks(out.getNet(), seen))
        elif iterm.getMTerm().getName() == "CLK" and master.startswith(("SDFH", "DFF")):
            sinks.append(iterm)
    return sinks


def clock_root(block, netlist, cell):
    """The net of the port or clock gate that clocks a register in the new netlist."""
    master, pins = netlist.cells[cell]
    clock_driver = netlist.driver.get(netlist.resolve(pins["CLK"]))
    if clock_driver is None:
        fail(f"no clock for {cell}")
    if clock_driver[0] == "<port>":
        return block.findBTerm(clock_driver[1]).getNet()
    gate = block.findInst(db_name(clock_driver[0]))
    if gate is None:
        fail(f"no clock gate {clock_driver[0]} in the layout")
    return gate.findITerm(clock_driver[1]).getNet()


def same_clock_follower(block, chain_of, iterm):
    """Whether the flop after this one on its chain has the same clock net."""
    chain = chain_of[iterm.getInst().getName()]["cells"]
    position = chain.index(iterm.getInst().getName())
    if position == len(chain) - 1:
        return False
    follower = block.findInst(chain[position + 1])
    return follower is not None and follower.findITerm("CLK").getNet() == iterm.getNet()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="routed database of the old RTL")
    parser.add_argument("--verilog", help="or its synthesized netlist, patched without layout or scan")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions, for logic taken over")
    parser.add_argument("--chains", help="scan chain record of the old layout")
    parser.add_argument("--out-db")
    parser.add_argument("--out-verilog")
    parser.add_argument("--out-chains")
    parser.add_argument("--out-nets", help="nets whose pins changed, one a line")
    parser.add_argument("--out-report", required=True)
    parser.add_argument("--out-cells", help="new cells and their first places")
    args = parser.parse_args()
    layout = args.db is not None
    needed = ["chains", "out_db", "out_chains", "out_nets", "out_cells"] if layout else ["verilog", "out_verilog"]
    for name in needed:
        if getattr(args, name) is None:
            fail(f"--{name.replace('_', '-')} is needed")

    directions = lef_directions([path for pattern in args.lef for path in sorted(glob.glob(pattern))])
    netlist = Netlist(args.netlist, directions)
    lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    if layout:
        db = odb.dbDatabase.create()
        odb.read_db(db, args.db)
    else:
        from openroad import Design, Tech
        tech = Tech()
        for path in sorted(lef_files, key=lambda path: "tech" not in Path(path).name):
            tech.readLef(path)
        design = Design(tech)
        design.readVerilog(args.verilog)
        design.link("bch_decoder")
        db = tech.getDB()
    block = db.getChip().getBlock()
    simulator = Simulator(liberty_functions([path for pattern in args.liberty for path in sorted(glob.glob(pattern))]))
    patch = Patch(block, netlist, db, simulator)

    # registers of the new netlist that the targets name
    patterns = []
    for line in Path(args.targets).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            patterns.append(re.compile(re.escape(line).replace(r"\*", r"[^.]*?") + r"$"))
    targets = []
    for cell, (master, pins) in netlist.cells.items():
        if master.startswith("DFF") and any(pattern.match(rtl_name(cell)) for pattern in patterns):
            targets.append(cell)
    targets.sort()
    for pattern in patterns:
        if not any(pattern.match(rtl_name(cell)) for cell in targets):
            fail(f"target {pattern.pattern} matches no register of the new netlist")

    # combinational fan-in of the changed registers' old next state
    replaced = set()
    pending = []
    for cell in targets:
        for flop in patch.registers.get(rtl_name(cell), []):
            if flop.findITerm("D").getNet() is not None:
                pending.append(flop.findITerm("D").getNet())
    while pending:
        net = pending.pop()
        if net.getName() in replaced:
            continue
        replaced.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(("SDFH", "DFF", "fakeram", "ICG")):
                continue
            for source in inst.getITerms():
                if source.isInputSignal() and source.getNet() is not None:
                    pending.append(source.getNet())
    patch.index_layout(replaced)
    report_replaced = len(replaced)

    chains = json.loads(Path(args.chains).read_text()) if layout else {"chains": []}
    chain_of = {}
    for chain in chains["chains"]:
        for index, name in enumerate(chain["cells"]):
            chain_of[name] = chain

    report = {"new_flops": [], "changed_flops": [], "removed_cells": [], "chain_inserts": []}
    old_d_nets = []
    new_flops = []
    for cell in targets:
        master, pins = netlist.cells[cell]
        existing = patch.registers.get(rtl_name(cell), [])
        if len(existing) > 1:
            fail(f"{len(existing)} flops of the layout carry the RTL name {rtl_name(cell)}")
        if existing:
            flop = existing[0]
            d_pin = flop.findITerm("D")
            if d_pin.getNet() is not None:
                old_d_nets.append(d_pin.getNet())
                patch.touched.add(d_pin.getNet().getName())
                d_pin.disconnect()
            report["changed_flops"].append(flop.getName())
        else:
            match = re.fullmatch(r"DFFHQN(x\d+)_(ASAP7_75t_[A-Z]+)", master)
            if not match:
                fail(f"new register {cell} is a {master}, which has no scan twin")
            if layout:
                master = f"SDFH{match.group(1)}_{match.group(2)}"
            flop = odb.dbInst_create(block, patch.master(master), db_name(cell))
            patch.new_insts.append(flop)
            new_flops.append((cell, flop))
            report["new_flops"].append(flop.getName())
            if "QN" in pins:
                qn_net = patch.output_net(flop.findITerm("QN"))
                patch.copied[netlist.resolve(pins["QN"])] = qn_net
        patch.registers.setdefault(rtl_name(cell), [flop])

    # cones, after every new flop exists so that they can feed one another
    for cell in targets:
        master, pins = netlist.cells[cell]
        flop = patch.registers[rtl_name(cell)][0]
        net = patch.copy(pins["D"])
        flop.findITerm("D").connect(net)
        patch.touched.add(net.getName())

    # old cones left without a load
    removed = []
    pending = list(old_d_nets)
    while pending:
        net = pending.pop()
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            continue
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith(("SDFH", "DFF", "fakeram", "ICG")):
            continue
        if any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet() != net
               for iterm in inst.getITerms()):
            continue
        for iterm in inst.getITerms():
            source = iterm.getNet()
            if iterm.isInputSignal() and source is not None:
                patch.touched.add(source.getName())
                pending.append(source)
        removed.append(inst.getName())
        patch.touched.discard(net.getName())
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
    report["removed_cells"] = sorted(removed)
    report["nets_taken_over"] = patch.reused
    report["nets_of_old_cones"] = report_replaced

    # The synthesized netlist only takes the new flops' clocks, as the new netlist has them
    if not layout:
        for cell, flop in new_flops:
            flop.findITerm("CLK").connect(clock_root(block, netlist, cell))
        report["new_cells"] = len(patch.new_insts)
        Path(args.out_report).write_text(json.dumps(report, indent=1) + "\n")
        design.evalTclString(f"write_verilog {args.out_verilog}")
        print(f"[INFO ECO-0002] Targets {len(targets)}: {len(report['new_flops'])} new flops, "
              f"{len(report['changed_flops'])} changed, {len(patch.new_insts)} new cells, {len(removed)} removed, "
              f"{patch.reused} nets taken over")
        return

    # first places: each new cell at the mean of the placed pins it reaches, repeated
    # so that cells deep in a cone settle between their leaves and their flop
    places = {}
    for inst in patch.new_insts:
        places[inst.getName()] = None
    neighbours = {}
    for inst in patch.new_insts:
        found = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                if other.getInst() != inst:
                    found.append(other.getInst())
        neighbours[inst.getName()] = found
    for _ in range(30):
        for inst in patch.new_insts:
            points = []
            for other in neighbours[inst.getName()]:
                if other.getName() in places:
                    if places[other.getName()] is not None:
                        points.append(places[other.getName()])
                elif other.isPlaced():
                    points.append(centre(other))
            if points:
                places[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))
    core = block.getCoreArea()
    for inst in patch.new_insts:
        place = places[inst.getName()]
        if place is None:
            fail(f"no placed neighbour for {inst.getName()}")
        master = inst.getMaster()
        x = int(min(max(place[0] - master.getWidth() / 2, core.xMin()), core.xMax() - master.getWidth()))
        y = int(min(max(place[1] - master.getHeight() / 2, core.yMin()), core.yMax() - master.getHeight()))
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    # Fill comes out for legalization and the local route, and goes back in after
    fill_removed = 0
    for inst in list(block.getInsts()):
        if inst.getMaster().getType() == "CORE_SPACER":
            odb.dbInst_destroy(inst)
            fill_removed += 1
    report["fill_removed"] = fill_removed

    # clock and scan of each new flop: the nearest flop on the same clock source
    for cell, flop in new_flops:
        root = clock_root(block, netlist, cell)
        # Both scan hops of the new flop stay on one clock net: the flop before it and
        # the one after it share its clock net. A follower on another branch of the
        # tree, 34 ps later, left the first patch 1.7 ps of hold at FF on its scan input.
        sinks = [iterm for iterm in clock_sinks(root)
                 if iterm.getInst().getMaster().getName().startswith("SDFH")
                 and iterm.getInst().getName() in chain_of and iterm.getInst() != flop
                 and same_clock_follower(block, chain_of, iterm)]
        if not sinks:
            fail(f"no scan flop on the clock of {cell} with its chain follower on the same clock net")
        x, y = centre(flop)
        nearest = min(sinks, key=lambda iterm: math.dist(centre(iterm.getInst()), (x, y)))
        neighbour = nearest.getInst()
        flop.findITerm("CLK").connect(nearest.getNet())
        patch.touched.add(nearest.getNet().getName())
        flop.findITerm("SE").connect(neighbour.findITerm("SE").getNet())
        patch.touched.add(neighbour.findITerm("SE").getNet().getName())

        # the chain runs neighbour, new flop, then the flop that followed the neighbour;
        # the new flop takes over the follower's scan input net, hold buffers included
        chain = chain_of[neighbour.getName()]
        position = chain["cells"].index(neighbour.getName())
        follower = block.findInst(chain["cells"][position + 1])
        follower_si = follower.findITerm("SI")
        scan_net = follower_si.getNet()
        if scan_net is None:
            fail(f"{follower.getName()} has no scan input")
        patch.touched.add(scan_net.getName())
        follower_si.disconnect()
        flop.findITerm("SI").connect(scan_net)
        follower_si.connect(patch.output_net(flop.findITerm("QN")))
        chain["cells"].insert(position + 1, flop.getName())
        chain_of[flop.getName()] = chain
        report["chain_inserts"].append({"flop": flop.getName(), "after": neighbour.getName(),
                                        "chain": chain["name"]})

    nets = sorted(name for name in patch.touched if block.findNet(name) is not None)
    report["new_cells"] = len(patch.new_insts)
    report["new_nets"] = len(patch.new_nets)
    report["touched_nets"] = len(nets)
    report["chain_lengths"] = {chain["name"]: len(chain["cells"]) for chain in chains["chains"]}
    Path(args.out_nets).write_text("".join(f"{name}\n" for name in nets))
    Path(args.out_chains).write_text(json.dumps(chains, indent=1) + "\n")
    Path(args.out_cells).write_text("".join(f"{{{inst.getName()}}} {inst.getLocation()[0]} {inst.getLocation()[1]}\n"
                                            for inst in patch.new_insts))
    Path(args.out_report).write_text(json.dumps(report, indent=1) + "\n")
    odb.write_db(db, args.out_db)
    print(f"[INFO ECO-0002] Targets {len(targets)}: {len(report['new_flops'])} new flops, "
          f"{len(report['changed_flops'])} changed, {len(patch.new_insts)} new cells, "
          f"{len(removed)} removed, {patch.reused} nets taken over, {len(nets)} nets touched")


main()
