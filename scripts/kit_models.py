#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
KIT_FILES = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

parser = argparse.ArgumentParser()
parser.add_argument("stdcell_dir", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("own", type=pathlib.Path, nargs="*")
args = parser.parse_args()

module = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)

def modules(path):
    return {match.group(1): match.group(0) for match in module.finditer(path.read_text())}

# combinational cells come from the kit. its flops and latches are built from table primitives,
# and under Verilator such a flop can take the value that another flop launched on the same edge
# (seen as scan chains a few flops short), so they are left out and the own models stand in
cells = {}
for kind in KIT_FILES:
    matches = sorted(args.stdcell_dir.glob(f"asap7sc7p5t_{kind}_RVT_*.v"))
    if len(matches) != 1:
        sys.exit(f"kit_models: no single {kind} model file in {args.stdcell_dir}")
    for name, body in modules(matches[0]).items():
        if "altos_" not in body:
            cells.setdefault(name, body)
kit_count = len(cells)

for path in args.own:
    cells.update(modules(path))

# the other drive strengths share the function of the own x1 model
for base, drives in (("SDFHx1", ("SDFHx2", "SDFHx3", "SDFHx4")), ("DLLx1", ("DLLx2", "DLLx3"))):
    if base not in cells:
        sys.exit(f"kit_models: no model of {base}")
    for drive in drives:
        cells.setdefault(drive, cells[base].replace(f"{base}_ASAP7_75t_R", f"{drive}_ASAP7_75t_R", 1))
for name in PHYSICAL:
    cells.setdefault(name, f"module {name}_ASAP7_75t_R;\nendmodule")

# the kit ships RVT models only, and the other flavours share their function
lines = ["`timescale 1ns/1ps"]
for flavour in FLAVOURS:
    for name, body in cells.items():
        lines.append(body.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{flavour}", 1))
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("\n\n".join(lines) + "\n")
print(f"kit_models: {kit_count} kit cells, {len(cells) - kit_count} own, {len(FLAVOURS)} flavours")
