"""Draws the static drop of one supply net from the voltage file of the sign-off IR check.

usage: python3 scripts/ir_picture.py NET.voltage.csv SUPPLY_V OUT.png
Each pixel shows the worst drop of the M1 nodes in it, from white (none) through yellow to dark red at
the largest drop of the map. The hot spot and the drop per layer go to standard output.
"""

import csv
import os
import sys

from png_writer import write_png

voltages, supply, picture = sys.argv[1], float(sys.argv[2]), sys.argv[3]
net = os.path.basename(voltages).split(".")[0]
WIDTH = 700

with open(voltages) as stream:
    rows = list(csv.reader(stream))
header = [name.strip().lower() for name in rows[0]]


def column(word):
    matches = [index for index, name in enumerate(header) if name.startswith(word)]
    if len(matches) != 1:
        sys.exit(f"ir_picture: no single '{word}' column in {header}")
    return matches[0]


layer_at, x_at, y_at, volt_at = column("layer"), column("x"), column("y"), column("volt")
nodes = []
for row in rows[1:]:
    if not row:
        continue
    nodes.append((row[layer_at].strip(), float(row[x_at]), float(row[y_at]), float(row[volt_at])))
if not nodes:
    sys.exit("ir_picture: the voltage file has no nodes")

# a ground net rises, a supply net falls
ground = sum(node[3] for node in nodes) / len(nodes) < supply / 2
drop = [(layer, x, y, volt if ground else supply - volt) for layer, x, y, volt in nodes]

worst = {}
for layer, x, y, value in drop:
    if value > worst.get(layer, (-1.0,))[0]:
        worst[layer] = (value, x, y)
for layer in sorted(worst):
    value, x, y = worst[layer]
    print(f"{net} {layer}: worst drop {value * 1000:.2f} mV ({value / supply * 100:.2f}%) at ({x:.1f}, {y:.1f})")

rails = [node for node in drop if node[0] == "M1"] or drop
left, right = min(node[1] for node in rails), max(node[1] for node in rails)
bottom, top = min(node[2] for node in rails), max(node[2] for node in rails)
scale = (WIDTH - 1) / (right - left)
height = int((top - bottom) * scale) + 1
largest = max(node[3] for node in rails) or 1.0
grid = [[None] * WIDTH for _ in range(height)]
for _, x, y, value in rails:
    row, col = int((y - bottom) * scale), int((x - left) * scale)
    if grid[row][col] is None or value > grid[row][col]:
        grid[row][col] = value

image = bytearray()
for row in reversed(range(height)):
    image.append(0)
    for col in range(WIDTH):
        value = grid[row][col]
        if value is None:
            image.extend((235, 235, 235))
            continue
        level = value / largest
        if level < 0.5:
            colour = (255, 255, int(255 * (1 - 2 * level)))
        else:
            colour = (255 - int(115 * (2 * level - 1)), int(255 * (2 - 2 * level)), 0)
        image.extend(colour)


write_png(picture, WIDTH, height, image)
print(f"{net} map scale: white 0 mV to dark red {largest * 1000:.2f} mV")
