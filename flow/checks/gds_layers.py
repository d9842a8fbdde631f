"""Layers drawn in a GDS, and no shape above M7; runs under the Python that has the klayout module."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure

# M8, M9 and the vias that reach them are dropped from the stack
REMOVED = ("V7", "M8", "V8", "M9", "V9")


def layer_names(path):
    """Layer number and datatype to name, from KLayout layer properties such as '80 / 0 M8 drawing' on 80/0@1."""
    measure.existing(path, "KLayout layer properties")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        found = re.match(r"(\d+)/(\d+)@\d+$", source.strip())
        title = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*)$", label)
        if not found or not title:
            continue
        if title.group(1, 2) != found.group(1, 2):
            raise measure.CannotRun(f"{path}: '{label}' names another layer than its source {source}")
        names[(int(found.group(1)), int(found.group(2)))] = (title.group(3), title.group(4).strip())
    if not names:
        raise measure.CannotRun(f"no layers in {path}")
    return names


def body(outcome, arguments):
    import klayout.db

    outcome.read("GDS", arguments.gds)
    outcome.read("layer properties", arguments.lyp)
    names = layer_names(arguments.lyp)

    removed_numbers = {}
    for name in REMOVED:
        numbers = {number for (number, _), (layer, _) in names.items() if layer == name}
        if len(numbers) != 1:
            raise measure.CannotRun(f"{arguments.lyp} gives {name} {len(numbers)} layer numbers, not one")
        removed_numbers[numbers.pop()] = name
    outcome.note("removed layers by number: " +
                 ", ".join(f"{name} {number}" for number, name in sorted(removed_numbers.items())))

    layout = klayout.db.Layout()
    layout.read(measure.existing(arguments.gds, "GDS"))
    cells = list(layout.each_cell())
    if not cells:
        raise measure.CannotRun(f"{arguments.gds} holds no cell")

    # Shapes are counted in every cell of the file, placed or not, since
    # whatever the file holds can reach the mask.
    rows = []
    unknown = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in cells)
        if not shapes:
            continue
        key = (info.layer, info.datatype)
        if key in names:
            layer, purpose = names[key]
        else:
            layer = next((name for (number, _), (name, _) in names.items() if number == info.layer), "")
            purpose = "unlisted datatype" if layer else "unlisted layer"
            if not layer:
                unknown.append(f"{info.layer}/{info.datatype}")
        rows.append([f"{info.layer}/{info.datatype}", layer or "-", purpose, shapes])
        if info.layer in removed_numbers:
            outcome.miss(f"{info.layer}/{info.datatype} ({removed_numbers[info.layer]}) holds "
                         f"{shapes} shape{'s' if shapes > 1 else ''}")
    rows.sort(key=lambda row: tuple(int(part) for part in row[0].split("/")))
    outcome.table(f"Layers with shapes, over {len(cells)} cells", ["layer", "name", "purpose", "shapes"], rows)
    if unknown:
        raise measure.CannotRun(f"layers that the layer properties do not list: {' '.join(unknown)}")

    outcome.figure("gds_layers", len(rows), 0)
    outcome.figure("gds_cells", len(cells), 0)
    outcome.figure("gds_removed_layer_shapes",
                   sum(row[3] for row in rows if int(row[0].split("/")[0]) in removed_numbers), 0)
    present = sorted({row[1] for row in rows if row[1] != "-"})
    outcome.note("layers present: " + " ".join(present))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final GDS (6_final.gds)")
    # The derived platform's copy has no entries for the removed layers, so
    # their numbers come from the installed kit's own layer properties.
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "KLayout", "asap7.lyp"),
                        help="the kit's KLayout layer properties")
    parser.add_argument("--report", help="report file (default build/checks/gds_layers.rpt)")
    arguments = parser.parse_args()
    outcome = measure.Outcome("gds_layers", arguments.report)
    return measure.run(outcome, lambda outcome: body(outcome, arguments))


if __name__ == "__main__":
    sys.exit(main())
