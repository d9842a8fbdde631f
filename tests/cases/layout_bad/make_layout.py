"""Writes the bad layout of the measurement scripts and its SDC; runs under openroad -python."""

import argparse
import os
import sys

import odb

# What makes it bad, one fault for each script:
#   clock_tree    sixty SLVT buffers in series ahead of the port registers,
#                 while the banks and the other flops hang on the bare port
#   utilization   a square 200 um die, mostly empty
#   vt_share      every cell but the clock gate is SLVT
#   track_share   straps on M5 and M6, none on M7
CHAIN = 60
SQUARE = 200.0
MARGIN = 10.0

SDC = """# Clocks and port conditions of the bad layout
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_ch -period 2222 [get_ports clk_ch]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
"""


sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow", "checks"))
from measure import read_settings  # noqa: E402


arguments = argparse.ArgumentParser(description=__doc__)
arguments.add_argument("--settings", required=True, help="the flow's resolved variables (vars.sh)")
arguments.add_argument("--out", required=True, help="folder for layout_bad.odb and layout_bad.sdc")
arguments = arguments.parse_args()
settings = read_settings(arguments.settings)

# Technology and cells of the derived platform
db = odb.dbDatabase.create()
odb.read_lef(db, settings["TECH_LEF"])
for lef in [settings["SC_LEF"]] + settings.get("ADDITIONAL_LEFS", "").split():
    odb.read_lef(db, lef)
tech = db.getTech()
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "bch_decoder")
micron = block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * micron))


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"no cell {name} in the platform's LEFs")
    return found


# Outline, rows and tracks
block.setDieArea(odb.Rect(0, 0, dbu(SQUARE), dbu(SQUARE)))
site = next(lib.findSite(settings["PLACE_SITE"]) for lib in db.getLibs() if lib.findSite(settings["PLACE_SITE"]))
rows = int((SQUARE - 2 * MARGIN) * micron // site.getHeight())
sites = int((SQUARE - 2 * MARGIN) * micron // site.getWidth())
for index in range(rows):
    odb.dbRow.create(block, f"row{index}", site, dbu(MARGIN), dbu(MARGIN) + index * site.getHeight(),
                     "R0" if index % 2 == 0 else "MX", "HORIZONTAL", sites, site.getWidth())
block.setCoreArea(odb.Rect(dbu(MARGIN), dbu(MARGIN), dbu(MARGIN) + sites * site.getWidth(),
                           dbu(MARGIN) + rows * site.getHeight()))
for name in ("M5", "M6", "M7"):
    layer = tech.findLayer(name)
    grid = odb.dbTrackGrid.create(block, layer)
    pitch = layer.getPitch()
    count = dbu(SQUARE) // pitch
    grid.addGridPatternX(pitch // 2, count, pitch)
    grid.addGridPatternY(pitch // 2, count, pitch)

# Regions that the floorplan would record
odb.dbStringProperty.create(block, "chien_region", "60 40 140 180")
odb.dbStringProperty.create(block, "south_corridor", "60 10 160 40")


# Netlist
def net(name):
    return block.findNet(name) or odb.dbNet.create(block, name)


def port(name, direction):
    bterm = odb.dbBTerm.create(net(name), name)
    bterm.setIoType(direction)
    return bterm


def cell(name, cell_master, x, y, pins):
    inst = odb.dbInst.create(block, master(cell_master), name)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("PLACED")
    for pin, net_name in pins.items():
        inst.findITerm(pin).connect(net(net_name))
    return inst


for name in ("clk_core", "clk_ch", "out_ready", "stat_ready", "ch_data[0]", "ch_valid"):
    port(name, "INPUT")
for name in ("out_data[0]", "out_valid", "out_last", "stat_data[0]", "stat_valid", "ch_ready"):
    port(name, "OUTPUT")

# Core clock: a long buffer chain to the port registers
previous = "clk_core"
for index in range(CHAIN):
    cell(f"clock_chain{index}", "BUFx2_ASAP7_75t_SL", 20 + 2 * index, 100, {"A": previous, "Y": f"chain{index}"})
    previous = f"chain{index}"
for index, (taken, driven) in enumerate((("out_ready", "out_data[0]"), ("stat_ready", "out_valid"),
                                         ("out_ready", "out_last"), ("stat_ready", "stat_data[0]"),
                                         ("out_ready", "stat_valid"))):
    cell(f"u_output.port{index}", "DFFHQNx1_ASAP7_75t_SL", 150, 20 + 8 * index,
         {"CLK": previous, "D": taken, "QN": driven})

# Banks behind one clock gate, and other flops, on the bare port
cell("u_wbuf.u_gate0.u_icg", "ICGx1_ASAP7_75t_R", 40, 60, {"CLK": "clk_core", "GCLK": "bank_clock"})
for index in range(8):
    bank = cell(f"u_wbuf.bank{index}.u_macro", "fakeram_256x64", 70 + 20 * (index % 4), 100 + 50 * (index // 4),
                {"clk": "bank_clock"})
    bank.setPlacementStatus("FIRM")
for index in range(4):
    cell(f"u_chien.u_slot{index}.state", "DFFHQNx1_ASAP7_75t_SL", 70 + 10 * index, 60,
         {"CLK": "clk_core", "D": f"chien{index}", "QN": f"chien{index}"})

# Channel side
cell("u_ingest.data_reg", "DFFHQNx1_ASAP7_75t_SL", 12, 100, {"CLK": "clk_ch", "D": "ch_data[0]", "QN": "ch_ready"})
cell("u_ingest.valid_reg", "DFFHQNx1_ASAP7_75t_SL", 12, 110, {"CLK": "clk_ch", "D": "ch_valid", "QN": "valid_q"})

# Supplies, with straps on M5 and M6 only
for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
    supply = net(name)
    supply.setSpecial()
    supply.setSigType(kind)
    port(name, "INOUT").setSigType(kind)
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            iterm.connect(net("VDD" if iterm.getSigType() == "POWER" else "VSS"))
for index, name in enumerate(("VDD", "VSS")):
    wire = odb.dbSWire.create(net(name), "ROUTED")
    for step in range(18):
        x = dbu(MARGIN + 2.0 + 10.0 * step + 5.0 * index)
        odb.dbSBox.create(wire, tech.findLayer("M5"), x, dbu(MARGIN), x + dbu(0.12), dbu(SQUARE - MARGIN), "STRIPE")
        y = dbu(MARGIN + 2.0 + 10.0 * step + 5.0 * index)
        odb.dbSBox.create(wire, tech.findLayer("M6"), dbu(MARGIN), y, dbu(SQUARE - MARGIN), y + dbu(0.288), "STRIPE")

# A link in the way is removed rather than written through, so that no
# database of the flow can be overwritten by this file.
os.makedirs(arguments.out, exist_ok=True)
for name in ("layout_bad.odb", "layout_bad.sdc", "layout_bad_port_registers.txt"):
    if os.path.lexists(os.path.join(arguments.out, name)):
        os.remove(os.path.join(arguments.out, name))
odb.write_db(db, os.path.join(arguments.out, "layout_bad.odb"))
with open(os.path.join(arguments.out, "layout_bad.sdc"), "w") as file:
    file.write(SDC)
with open(os.path.join(arguments.out, "layout_bad_port_registers.txt"), "w") as file:
    file.write("# core port registers of the bad layout\n")
    file.write("".join(f"u_output.port{index}\n" for index in range(5)))
print(f"wrote {arguments.out}/layout_bad.odb and layout_bad.sdc")
