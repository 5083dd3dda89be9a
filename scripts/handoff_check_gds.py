import argparse
import re
import sys

import klayout.db as db

# ASAP7 stream layers of the routing metals
METALS = {f"M{number}": (layer, 0) for number, layer in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
MACROS = {"fakeram7_256x256": 4, "fakeram7_64x256": 6, "fakeram7_128x64": 3}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
args = parser.parse_args()

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(args.lef).read(), re.M)
if not size:
    sys.exit(f"handoff_check_gds: no SIZE in {args.lef}")
width, height = (float(value) for value in size.groups())

layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    sys.exit(f"handoff_check_gds FAIL {args.gds} cannot be read: {error}")

failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["dethead"]:
    failures.append(f"top cells are {tops}, not dethead alone")
else:
    top = layout.cell("dethead")
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 \
            or abs(box.top - height) > 0.001:
        failures.append(f"outline {box} differs from the abstract's {width} x {height} um")
    for name, (number, datatype) in METALS.items():
        index = layout.find_layer(number, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            failures.append(f"no shape on {name} ({number}/{datatype})")
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    for macro, count in MACROS.items():
        if counts.get(macro, 0) != count:
            failures.append(f"{counts.get(macro, 0)} instances of {macro}, not {count}")

    # the kit has no layout for the SRAMs, which stay empty cells to be filled at the SoC merge. any other
    # empty cell is a library that the merge missed
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    missing = [name for name in empty if name not in MACROS]
    if missing:
        failures.append(f"{len(missing)} cells have no layout, {missing[0]} first")
    print(f"empty cells: {', '.join(empty) or 'none'}")

for failure in failures:
    print(f"failure {failure}")
print(f"gds {args.gds}: top {tops}, {layout.cells()} cells")
if failures:
    print(f"handoff_check_gds FAIL {failures[0]} ({len(failures)} failures)")
    sys.exit(1)
print("handoff_check_gds PASS")
