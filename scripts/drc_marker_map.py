#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

from png_writer import write_png

TOOL = "drc_marker_map"
DENSITY_COLUMNS = ["column", "row", "x0", "y0", "x1", "y1", "cell_share", "pins", "macro_pins", "macro_share",
                   "blockage_share"]
OUTLINE_COLUMNS = ["kind", "name", "master", "x0", "y0", "x1", "y1"]
REGIONS = ["keep-out", "over macro", "channel", "SRAM edge", "core edge", "logic"]

TYPE_LINE = re.compile(r"\s*violation type: (.+?)\s*$")
SOURCE_LINE = re.compile(r"\s*srcs:(.*)$")
COMMENT_LINE = re.compile(r"\s*comment:(.*)$")
NUMBER = r"\s*(-?\d+(?:\.\d+)?)\s*"
BOX_LINE = re.compile(rf"\s*bbox = \({NUMBER},{NUMBER}\)\s*-\s*\({NUMBER},{NUMBER}\)\s*on Layer (\S+)\s*$")

Marker = collections.namedtuple("Marker", "kind layer x0 y0 x1 y1 sources")


def fail(message):
    sys.exit(f"{TOOL} FAIL {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        return stream.read().splitlines()


# a marker is a type line, a sources line, an optional comment and a box line, in this order. a file that ends
# inside a marker was caught while the router still wrote it
def read_markers(path):
    markers = []
    kind = sources = None
    for number, line in enumerate(read_lines(path), 1):
        found = TYPE_LINE.match(line)
        if found and kind is None:
            kind = found.group(1)
            continue
        found = SOURCE_LINE.match(line)
        if found and kind is not None and sources is None:
            sources = found.group(1).split()
            continue
        if COMMENT_LINE.match(line) and sources is not None:
            continue
        found = BOX_LINE.match(line)
        if found and sources is not None:
            x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
            markers.append(Marker(kind, found.group(5), x0, y0, x1, y1, sources))
            kind = sources = None
            continue
        fail(f"{path}:{number}: unparsed line: {line!r}")
    if kind is not None:
        fail(f"{path}: ends inside a marker of type {kind}")
    return markers


def read_table(path, columns):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}:1: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: unparsed line: {line!r}")
        try:
            rows.append({name: value if name in ("kind", "name", "master") else float(value)
                         for name, value in zip(columns, fields)})
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line!r}")
    if not rows:
        fail(f"{path}: no rows")
    return rows


def gap(box, other):
    across = max(other["x0"] - box["x1"], box["x0"] - other["x1"], 0.0)
    along = max(other["y0"] - box["y1"], box["y0"] - other["y1"], 0.0)
    return math.hypot(across, along)


# a channel tile has its centre outside the macros, with the nearest macros on either side at most CHANNEL um apart
def in_channel(x, y, macros, channel):
    if any(box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"] for box in macros):
        return False
    beside = [box for box in macros if box["y0"] <= y <= box["y1"]]
    left = max((box["x1"] for box in beside if box["x1"] <= x), default=None)
    right = min((box["x0"] for box in beside if box["x0"] >= x), default=None)
    if left is not None and right is not None and right - left <= channel:
        return True
    above = [box for box in macros if box["x0"] <= x <= box["x1"]]
    below = max((box["y1"] for box in above if box["y1"] <= y), default=None)
    over = min((box["y0"] for box in above if box["y0"] >= y), default=None)
    return below is not None and over is not None and over - below <= channel


def region_of(tile, core, macros, blockages, near, channel):
    if any(gap(tile, box) <= near for box in blockages):
        return "keep-out"
    if tile["macro_share"] >= 0.9:
        return "over macro"
    if in_channel((tile["x0"] + tile["x1"]) / 2, (tile["y0"] + tile["y1"]) / 2, macros, channel):
        return "channel"
    if any(gap(tile, box) <= near for box in macros):
        return "SRAM edge"
    if (tile["x0"] - core["x0"] < near or core["x1"] - tile["x1"] < near
            or tile["y0"] - core["y0"] < near or core["y1"] - tile["y1"] < near):
        return "core edge"
    return "logic"


def ranks(values):
    order = sorted(range(len(values)), key=lambda index: values[index])
    result = [0.0] * len(values)
    start = 0
    while start < len(order):
        end = start
        while end + 1 < len(order) and values[order[end + 1]] == values[order[start]]:
            end += 1
        for position in range(start, end + 1):
            result[order[position]] = (start + end) / 2
        start = end + 1
    return result


def pearson(first, second):
    count = len(first)
    mean_first, mean_second = sum(first) / count, sum(second) / count
    covariance = sum((a - mean_first) * (b - mean_second) for a, b in zip(first, second))
    spread = math.sqrt(sum((a - mean_first) ** 2 for a in first) * sum((b - mean_second) ** 2 for b in second))
    return covariance / spread if spread else float("nan")


def layer_order(layer):
    found = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
    return (int(found.group(2)), found.group(1) == "V") if found else (99, layer)


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("density")
parser.add_argument("outlines")
parser.add_argument("--summary", required=True)
parser.add_argument("--picture")
parser.add_argument("--run", default="", help="run name for the summary")
parser.add_argument("--near", type=float, default=5.0, help="um from a macro, the keep-out or the core edge")
parser.add_argument("--channel", type=float, default=25.0, help="widest gap between macros taken as a channel")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

markers = read_markers(args.report)
tiles = read_table(args.density, DENSITY_COLUMNS)
outlines = read_table(args.outlines, OUTLINE_COLUMNS)

die = next((box for box in outlines if box["kind"] == "die"), None)
core = next((box for box in outlines if box["kind"] == "core"), None)
if die is None or core is None:
    fail(f"{args.outlines}: no die or core line")
macros = [box for box in outlines if box["kind"] == "macro"]
blockages = [box for box in outlines if box["kind"] == "blockage"]
step = tiles[0]["x1"] - tiles[0]["x0"]
columns = int(max(tile["column"] for tile in tiles)) + 1
rows = int(max(tile["row"] for tile in tiles)) + 1
if len(tiles) != columns * rows:
    fail(f"{args.density}: {len(tiles)} tiles do not fill a grid of {columns} x {rows}")
grid = {(int(tile["column"]), int(tile["row"])): tile for tile in tiles}

# markers into the tile of their centre
count = collections.Counter()
count_m2 = collections.Counter()
by_tile_kind = collections.defaultdict(collections.Counter)
for marker in markers:
    x, y = (marker.x0 + marker.x1) / 2, (marker.y0 + marker.y1) / 2
    if not (die["x0"] <= x <= die["x1"] and die["y0"] <= y <= die["y1"]):
        fail(f"marker {marker.kind} on {marker.layer} at ({x:.3f}, {y:.3f}) lies outside the die of {args.outlines}")
    key = (min(columns - 1, int((x - die["x0"]) / step)), min(rows - 1, int((y - die["y0"]) / step)))
    count[key] += 1
    count_m2[key] += marker.layer == "M2"
    by_tile_kind[key][f"{marker.layer} {marker.kind}"] += 1

for tile in tiles:
    tile["region"] = region_of(tile, core, macros, blockages, args.near, args.channel)

pass_match = re.search(r"\.rpt-(\d+)\.rpt$", args.report)
pass_name = f"pass {pass_match.group(1)}" if pass_match else "final"
lines = [f"{TOOL}: {args.run + ', ' if args.run else ''}{pass_name}, {len(markers)} markers from {args.report}",
         f"tiles: {columns} x {rows} of {step:g} um over a die of {die['x1'] - die['x0']:.1f} x "
         f"{die['y1'] - die['y0']:.1f} um, {len(macros)} macros, {len(blockages)} blockages"]

# type by layer
layers = sorted({marker.layer for marker in markers}, key=layer_order)
kinds = collections.Counter(marker.kind for marker in markers)
table = collections.Counter((marker.kind, marker.layer) for marker in markers)
width = max([len("type")] + [len(kind) for kind in kinds])
lines += ["", "markers by type and layer",
          f"  {'type':<{width}}" + "".join(f"{layer:>7}" for layer in layers) + f"{'total':>8}"]
for kind, total in kinds.most_common():
    lines.append(f"  {kind:<{width}}" + "".join(f"{table[kind, layer]:>7}" for layer in layers) + f"{total:>8}")
layer_total = collections.Counter(marker.layer for marker in markers)
lines.append(f"  {'total':<{width}}" + "".join(f"{layer_total[layer]:>7}" for layer in layers)
             + f"{len(markers):>8}")

# concentration over every tile of the die
ranked = sorted((count[key] for key in grid), reverse=True)
lines += ["", "concentration over all tiles"]
for percent in (1, 5, 10):
    top = max(1, round(len(ranked) * percent / 100))
    share = sum(ranked[:top]) / len(markers) if markers else 0.0
    lines.append(f"  top {percent:>2}% ({top} tiles): {share * 100:.1f}% of markers")
lines.append(f"  tiles with a marker: {sum(1 for value in ranked if value)} of {len(ranked)}")

# correlation over tiles where cells can stand
placeable = [tile for tile in tiles if tile["macro_share"] + tile["blockage_share"] <= 0.5]
lines += ["", f"correlation per tile over {len(placeable)} tiles with at most half their area under macros or "
          "blockages (Pearson r, Spearman rho)"]
for label, counter in (("all markers", count), ("M2 markers", count_m2)):
    values = [float(counter[int(tile["column"]), int(tile["row"])]) for tile in placeable]
    for name, field in (("cell share", "cell_share"), ("signal pins", "pins")):
        other = [tile[field] for tile in placeable]
        if not any(values):
            lines.append(f"  {label} vs {name}: none, since no such marker lies in these tiles")
            continue
        lines.append(f"  {label} vs {name}: r {pearson(values, other):+.2f}, "
                     f"rho {pearson(ranks(values), ranks(other)):+.2f}")

# regions, whole die and the densest tiles
top_tiles = sorted(tiles, key=lambda tile: -count[int(tile["column"]), int(tile["row"])])
top_five = [tile for tile in top_tiles[:max(1, round(len(tiles) * 0.05))]
            if count[int(tile["column"]), int(tile["row"])]]
lines += ["", f"regions (within {args.near:g} um of a macro, the keep-out or the core edge; channels up to "
          f"{args.channel:g} um wide)",
          f"  {'region':<11}{'tiles':>7}{'markers':>9}{'share':>8}{'per tile':>10}{'top 5%':>8}"]
for region in REGIONS:
    members = [tile for tile in tiles if tile["region"] == region]
    total = sum(count[int(tile["column"]), int(tile["row"])] for tile in members)
    lines.append(f"  {region:<11}{len(members):>7}{total:>9}{(total / len(markers) * 100 if markers else 0):>7.1f}%"
                 f"{(total / len(members) if members else 0):>10.2f}"
                 f"{sum(1 for tile in top_five if tile['region'] == region):>8}")

lines += ["", "densest tiles",
          f"  {'x (um)':<14}{'y (um)':<14}{'markers':>8}{'cells':>7}{'pins':>6}  {'region':<11}  leading"]
for tile in top_tiles[:12]:
    key = int(tile["column"]), int(tile["row"])
    if not count[key]:
        break
    leading = ", ".join(f"{name} {value}" for name, value in by_tile_kind[key].most_common(2))
    lines.append(f"  {tile['x0']:>5.0f} - {tile['x1']:<5.0f} {tile['y0']:>5.0f} - {tile['y1']:<5.0f} "
                 f"{count[key]:>8}{tile['cell_share'] * 100:>6.0f}%{int(tile['pins']):>6}  {tile['region']:<11}  "
                 f"{leading}")

with open(args.summary, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))

if not args.picture:
    sys.exit(0)

# picture: cell share from white to pale blue per tile, macros grey with a dark edge, the keep-out pale red,
# markers as dots coloured by layer
WIDTH = args.width
scale = (WIDTH - 1) / (die["x1"] - die["x0"])
height = int((die["y1"] - die["y0"]) * scale) + 1
LAYER_COLOURS = [("M1", (240, 140, 0)), ("M2", (215, 25, 28)), ("M3", (30, 100, 200)), ("M4", (20, 150, 60)),
                 ("M5-M7", (140, 40, 170)), ("V", (40, 40, 40))]


def colour_of(layer):
    if layer.startswith("V"):
        return LAYER_COLOURS[5][1]
    for name, colour in LAYER_COLOURS[:4]:
        if layer == name:
            return colour
    return LAYER_COLOURS[4][1]


def background(level):
    level = min(1.0, level)
    return [int(255 - 130 * level), int(255 - 90 * level), int(255 - 35 * level)]


pixels = [[None] * WIDTH for _ in range(height)]
for row in range(height):
    tile_row = min(rows - 1, int(row / scale / step))
    for column in range(WIDTH):
        pixels[row][column] = background(grid[min(columns - 1, int(column / scale / step)), tile_row]["cell_share"])


def fill_box(box, colour, edge=None):
    left, right = int((box["x0"] - die["x0"]) * scale), min(WIDTH - 1, int((box["x1"] - die["x0"]) * scale))
    bottom, top = int((box["y0"] - die["y0"]) * scale), min(height - 1, int((box["y1"] - die["y0"]) * scale))
    for row in range(bottom, top + 1):
        for column in range(left, right + 1):
            border = row in (bottom, top) or column in (left, right)
            pixels[row][column] = list(edge if edge and border else colour)


for box in blockages:
    fill_box(box, (245, 200, 200), (200, 60, 60))
for box in macros:
    fill_box(box, (215, 215, 215), (70, 70, 70))
for row in range(height):
    for column in range(WIDTH):
        x, y = die["x0"] + column / scale, die["y0"] + row / scale
        if not (core["x0"] <= x <= core["x1"] and core["y0"] <= y <= core["y1"]):
            pixels[row][column] = [240, 240, 240]

# M2 first and vias last, so the sparse layers stay visible over it
order = {"M2": 0, "M3": 1, "M1": 2, "M4": 3}
for marker in sorted(markers, key=lambda marker: order.get(marker.layer, 5 if marker.layer.startswith("V") else 4)):
    colour = list(colour_of(marker.layer))
    column = int(((marker.x0 + marker.x1) / 2 - die["x0"]) * scale)
    row = int(((marker.y0 + marker.y1) / 2 - die["y0"]) * scale)
    for down in (0, 1):
        for across in (0, 1):
            if 0 <= row + down < height and 0 <= column + across < WIDTH:
                pixels[row + down][column + across] = colour

# legend strip: a swatch and name for each layer group, then the cell share scale
GLYPHS = {
    "M": ["10001", "11011", "10101", "10001", "10001", "10001", "10001"],
    "V": ["10001", "10001", "10001", "10001", "01010", "01010", "00100"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "-": ["00000", "00000", "00000", "01110", "00000", "00000", "00000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    " ": ["00000"] * 7,
}
LEGEND = 30
strip = [[[255, 255, 255] for _ in range(WIDTH)] for _ in range(LEGEND)]


def text(column, top, words):
    for letter in words:
        for line, bits in enumerate(GLYPHS[letter]):
            for offset, bit in enumerate(bits):
                if bit == "1":
                    for down in (0, 1):
                        for across in (0, 1):
                            strip[top + 2 * line + down][column + 2 * offset + across] = [0, 0, 0]
        column += 12
    return column


column = 10
for name, colour in LAYER_COLOURS:
    for row in range(10, 20):
        for offset in range(10):
            strip[row][column + offset] = list(colour)
    column = text(column + 16, 8, name) + 20
column = text(column + 20, 8, "0%") + 6
for offset in range(120):
    for row in range(10, 20):
        strip[row][column + offset] = background(offset / 119)
    strip[9][column + offset] = strip[20][column + offset] = [70, 70, 70]
for row in range(9, 21):
    strip[row][column - 1] = strip[row][column + 120] = [70, 70, 70]
text(column + 128, 8, "100%")

image = bytearray()
for line in list(reversed(pixels)) + strip:
    image.append(0)
    for colour in line:
        image.extend(colour)
write_png(args.picture, WIDTH, height + LEGEND, image)
print(f"{TOOL}: picture {args.picture}, {WIDTH} x {height + LEGEND} px")
