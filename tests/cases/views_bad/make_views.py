"""Writes the bad input of views_check from good views: an abstract with a renamed and a missing pin, and an SS model with a pin turned around, a setup arc 30 ps late and an output without its early clock-to-output."""

import os
import re
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)

# Abstract: out_last renamed, stat_valid gone
with open(os.path.join(source, "bch_decoder.lef")) as file:
    lef = file.read()
lef, renamed = re.subn(r"\b(PIN|END) out_last\b", r"\1 out_lst", lef)
lef, dropped = re.subn(r"\n  PIN stat_valid\n.*?\n  END stat_valid\n", "\n", lef, flags=re.S)
if renamed != 2 or dropped != 1:
    sys.exit(f"the abstract has no single out_last and stat_valid pin to break ({renamed}, {dropped})")
with open(os.path.join(target, "bch_decoder.lef"), "w") as file:
    file.write(lef)

# SS model: ch_valid an output, out_ready's setup 30 ps later
with open(os.path.join(source, "bch_decoder_SS.lib")) as file:
    lib = file.read()
lib, turned = re.subn(r'(pin\("ch_valid"\) \{\s*direction : )input;', r"\1output;", lib)


def later(pin):
    setup = r'timing\(\) \{\s*related_pin : "clk_core";\s*timing_type : setup_rising;.*?\n      \}\n'
    return re.sub(setup, lambda group: re.sub(r'values\("([-\d.]+)"\)',
                                              lambda value: f'values("{float(value.group(1)) + 30:.5f}")',
                                              group.group(0)), pin.group(0), count=1, flags=re.S)


lib, moved = re.subn(r'pin\("out_ready"\) \{.*?\n    \}\n', later, lib, count=1, flags=re.S)

# out_valid without its early clock-to-output arcs
early = r'\n      timing\(\) \{\n        sdf_cond : "early";.*?\n      \}(?=\n)'
lib, removed = re.subn(r'pin\("out_valid"\) \{.*?\n    \}\n',
                       lambda pin: re.sub(early, "", pin.group(0), flags=re.S), lib, count=1, flags=re.S)
if turned != 1 or moved != 1 or removed != 1 or 'sdf_cond' in re.search(r'pin\("out_valid"\) \{.*?\n    \}\n', lib, re.S).group(0):
    sys.exit(f"the SS model has no single ch_valid input, out_ready setup arc and out_valid early arc to break "
             f"({turned}, {moved}, {removed})")
with open(os.path.join(target, "bch_decoder_SS.lib"), "w") as file:
    file.write(lib)
