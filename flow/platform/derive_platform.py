#!/usr/bin/env python3
"""Derive the seven-layer ASAP7 platform from the installed kit.

The result is a PLATFORM_DIR for the flow in which M8, M9 and everything above
them are removed. Nothing is added or retuned, so the kit's DRC and LVS decks
still apply unchanged.
"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

TOP_ROUTING = "M7"
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_GDS_LAYERS = [75, 80, 85, 90, 95]
RCX_TOP_METAL = 7

# Files of the kit that mention the removed layers and are read by the flow
EDITED = [
    "lef/asap7_tech_1x_201209.lef",
    "openRoad/make_tracks.tcl",
    "setRC.tcl",
    "rcx_patterns.rules",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
]

# The LibreLane set-up is not used by this flow and describes the nine-layer stack
LEFT_OUT = ["openlane"]

REMOVED_NAME = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")


def fail(message):
    print(f"derive_platform: {message}", file=sys.stderr)
    sys.exit(1)


def lef_blocks(text):
    """Split a LEF file into (kind, name, text) pieces; plain text has kind None."""
    pieces = []
    pattern = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+).*?^END\s+\2\s*$\n?", re.M | re.S)
    position = 0
    for match in pattern.finditer(text):
        pieces.append((None, None, text[position:match.start()]))
        pieces.append((match.group(1), match.group(2), match.group(0)))
        position = match.end()
    pieces.append((None, None, text[position:]))
    return pieces


def derive_lef(text):
    kept = []
    removed = []
    for kind, name, body in lef_blocks(text):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            removed.append(name)
            continue
        if kind in ("VIA", "VIARULE"):
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
            if any(layer in REMOVED_LAYERS for layer in layers):
                removed.append(name)
                continue
        kept.append(body)
    missing = set(REMOVED_LAYERS) - set(removed)
    if missing:
        fail(f"technology LEF has no layer {sorted(missing)}; the kit has changed")
    return "".join(kept), removed


def derive_tracks(text):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*make_tracks\s+(M8|M9|Pad)\b", line)]
    if len(lines) - len(kept) != 3:
        fail("make_tracks.tcl does not hold exactly one line each for M8, M9 and Pad")
    return "".join(kept)


def derive_rc(text):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*set_layer_rc\s+-(via|layer)\s+(V7|V8|M8|M9)\b", line)]
    if len(lines) - len(kept) != 2:
        fail("setRC.tcl does not hold exactly the V7 and V8 via resistances")
    return "".join(kept)


def rcx_layers(header):
    """Metal numbers that an OpenRCX table header refers to."""
    words = header.split()
    return [int(word) for word in words[1:] if word.isdigit()]


def derive_rcx(text):
    lines = text.splitlines(keepends=True)
    output = []
    index = 0
    count_lines = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("LayerCount"):
            output.append(f"LayerCount {RCX_TOP_METAL}\n")
            count_lines += 1
            index += 1
            continue
        if line.startswith("Metal "):
            layers = rcx_layers(line)
            # A header and its width table, or a table that runs to END DIST
            end = index + 1
            following = lines[end] if end < len(lines) else ""
            if following.startswith("DIST count"):
                while end < len(lines) and not lines[end].startswith("END DIST"):
                    end += 1
                end += 1
            elif following.startswith("WIDTH Table"):
                end += 1
            if max(layers) > RCX_TOP_METAL:
                index = end
                while index < len(lines) and lines[index].strip() == "":
                    index += 1
                continue
            output.extend(lines[index:end])
            index = end
            continue
        output.append(line)
        index += 1
    if count_lines != 1:
        fail("rcx_patterns.rules has no single LayerCount line")
    result = "".join(output)
    if re.search(r"^Metal\s+(8|9|10)\b|\b(UNDER|OVER)\s+(8|9|10)\b", result, re.M):
        fail("rcx_patterns.rules still refers to a removed metal")
    return result


def derive_lyt(text):
    text = re.sub(r"'(M8|M9)(\.LABEL|\.PIN)? : \d+/\d+';", "", text)
    text = re.sub(r"'(V7|V8|V9) : \d+/\d+';", "", text)
    text = re.sub(r"\s*<connection>(M7,V7,M8|M8,V8,M9|M9,V9,Pad)</connection>", "", text)
    text = re.sub(r"\s*<symbols>(V7|M8|V8|M9|V9)='\d+/\d+'</symbols>", "", text)
    return text


def derive_lyp(text):
    def keep(match):
        source = re.search(r"<source>(\d+)/", match.group(0))
        if source and int(source.group(1)) in REMOVED_GDS_LAYERS:
            return ""
        return match.group(0)

    return re.sub(r" <properties>.*?</properties>\n", keep, text, flags=re.S)


DERIVE = {
    "lef/asap7_tech_1x_201209.lef": lambda text: derive_lef(text)[0],
    "openRoad/make_tracks.tcl": derive_tracks,
    "setRC.tcl": derive_rc,
    "rcx_patterns.rules": derive_rcx,
    "KLayout/asap7.lyt": derive_lyt,
    "KLayout/asap7.lyp": derive_lyp,
}


def link_tree(kit, out, relative):
    """Link every kit file below relative into out, apart from the edited ones."""
    source = kit / relative
    for entry in sorted(source.iterdir()):
        name = str(entry.relative_to(kit))
        if name in LEFT_OUT:
            continue
        if entry.is_dir():
            if any(edited.startswith(name + "/") for edited in EDITED):
                (out / name).mkdir(parents=True, exist_ok=True)
                link_tree(kit, out, name)
            else:
                os.symlink(entry, out / name)
        elif name not in EDITED:
            os.symlink(entry, out / name)


def check_result(out):
    for name in EDITED:
        text = (out / name).read_text()
        if name.endswith(".lyp"):
            sources = [int(value) for value in re.findall(r"<source>(\d+)/", text)]
            if set(sources) & set(REMOVED_GDS_LAYERS):
                fail(f"{name} still shows a removed layer")
            continue
        if name.endswith(".rules"):
            continue
        found = REMOVED_NAME.search(text)
        if found:
            fail(f"{name} still names {found.group(1)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="platform folder to write, replaced whole")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    kit = Path(arguments.kit).resolve()
    out = Path(arguments.output)
    if not (kit / "config.mk").is_file():
        fail(f"no ASAP7 platform at {kit}")

    staging = out.with_name(out.name + ".tmp")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    link_tree(kit, staging, ".")

    for name in EDITED:
        text = (kit / name).read_text()
        (staging / name).write_text(DERIVE[name](text))
    check_result(staging)

    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"derive_platform: {out} from {kit}, without {' '.join(REMOVED_LAYERS)}")


if __name__ == "__main__":
    main()
