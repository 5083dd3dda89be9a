"""Draws the small layout picture of the README from the boxes that scripts/layout_boxes.tcl dumps.

Standard cells are shown as a density map, macros in grey, the keep-out in red.
usage: python3 scripts/layout_picture.py BOXES.txt OUT.png
"""

import sys

from png_writer import write_png

boxes, picture = sys.argv[1], sys.argv[2]
WIDTH = 700

rows = [line.split() for line in open(boxes) if line.strip()]
die = next([float(value) for value in row[1:]] for row in rows if row[0] == "die")
scale = WIDTH / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
density = [[0.0] * WIDTH for _ in range(height)]
kind_at = [[None] * WIDTH for _ in range(height)]


def pixels(x0, y0, x1, y1):
    left, right = int((x0 - die[0]) * scale), min(WIDTH - 1, int((x1 - die[0]) * scale))
    bottom, top = int((y0 - die[1]) * scale), min(height - 1, int((y1 - die[1]) * scale))
    return left, right, bottom, top


# cell area into the pixel of its centre
pixel_area = 1.0 / (scale * scale)
for kind, *values in rows:
    x0, y0, x1, y1 = (float(value) for value in values)
    if kind in ("cell", "tap"):
        column = min(WIDTH - 1, int(((x0 + x1) / 2 - die[0]) * scale))
        row = min(height - 1, int(((y0 + y1) / 2 - die[1]) * scale))
        density[row][column] += (x1 - x0) * (y1 - y0) / pixel_area
    elif kind in ("macro", "blockage"):
        left, right, bottom, top = pixels(x0, y0, x1, y1)
        for row in range(bottom, top + 1):
            for column in range(left, right + 1):
                kind_at[row][column] = kind

# macros grey with a dark edge, keep-out red, cells from white to dark blue by density
image = bytearray()
for row in reversed(range(height)):
    image.append(0)
    for column in range(WIDTH):
        kind = kind_at[row][column]
        if kind == "macro":
            edge = any(kind_at[r][c] != "macro" for r, c in ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1))
                       if 0 <= r < height and 0 <= c < WIDTH)
            colour = (60, 60, 60) if edge else (170, 170, 170)
        elif kind == "blockage":
            colour = (220, 60, 60)
        else:
            level = min(1.0, density[row][column])
            colour = (int(255 - 215 * level), int(255 - 175 * level), int(255 - 95 * level))
        image.extend(colour)


write_png(picture, WIDTH, height, image)
