#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("raw", type=pathlib.Path)
parser.add_argument("lef", type=pathlib.Path)
args = parser.parse_args()

BLOCKED = [f"M{number}" for number in range(1, 8)]

text = args.raw.read_text()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if not size or not obstruction:
    sys.exit(f"handoff_lef: {args.raw} has no SIZE or no OBS section")
width, height = size.groups()

# the implant layers and the supply layers M8 and M9 leave the obstruction. M8 and M9 hold only the
# VDD and VSS straps, which are pins, and the keep-out stays blocked with the rest of M1 to M7
layers = re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(0))
missing = [layer for layer in BLOCKED if layer not in layers]
if missing:
    sys.exit(f"handoff_lef: the abstract blocks no {', '.join(missing)}")
lines = ["  OBS"]
for layer in BLOCKED:
    lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {width} {height} ;"]
lines.append("  END")
text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]

for name in ("VDD", "VSS"):
    pin = re.search(rf"^  PIN {name}\n.*?^  END {name}\n", text, re.M | re.S)
    found = set(re.findall(r"LAYER\s+(\S+)\s*;", pin.group(0))) if pin else set()
    if found != {"M8", "M9"}:
        sys.exit(f"handoff_lef: pin {name} is on {sorted(found) or 'no layer'}, not on M8 and M9")

args.lef.write_text(text)
print(f"handoff_lef: {args.lef} with M1 to M7 blocked and VDD and VSS on M8 and M9")
