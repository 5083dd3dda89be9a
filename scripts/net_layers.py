#!/usr/bin/env python3
import collections
import csv
import os
import re
import sys


def fail(message):
    sys.exit(f"net_layers: {message}")


def routed(text, dbu):
    lengths, vias = collections.Counter(), 0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        words = segment.split()
        if not words:
            continue
        layer, previous = words[0], None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            if previous is not None:
                x = previous[0] if x == "*" else x
                y = previous[1] if y == "*" else y
                lengths[layer] += abs(int(x) - int(previous[0])) + abs(int(y) - int(previous[1]))
            previous = (x, y)
        vias += len(re.findall(r"\)\s+(?!RECT\b|MASK\b)([A-Za-z]\w*)", segment))
    return {layer: length / dbu for layer, length in lengths.items()}, vias


def main():
    with open(os.environ["SLEW_NETS"]) as file:
        wanted = {row["net"] for row in csv.DictReader(file, delimiter="\t")}
    if not wanted:
        fail("no nets to look up")
    dbu, found, name, lines = None, {}, None, []
    with open(os.environ["SLEW_DEF"]) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                break
        if dbu is None:
            fail("no UNITS line before NETS")
        for line in file:
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                if name in wanted:
                    found[name] = routed(" ".join(lines), dbu)
                name, lines = stripped.split()[1].replace("\\", ""), [line]
            elif name in wanted:
                lines.append(line)
        if name in wanted:
            found[name] = routed(" ".join(lines), dbu)
    missing = wanted - set(found)
    if missing:
        fail(f"nets not in the DEF: {' '.join(sorted(missing))}")
    layers = sorted({layer for lengths, _ in found.values() for layer in lengths}, key=lambda text: int(text[1:]))
    with open(os.environ["SLEW_LAYERS"], "w") as out:
        out.write("\t".join(["net", "wire_um", "vias"] + layers) + "\n")
        for net in sorted(found):
            lengths, vias = found[net]
            out.write("\t".join([net, f"{sum(lengths.values()):.1f}", str(vias)] +
                                [f"{lengths.get(layer, 0.0):.1f}" for layer in layers]) + "\n")


if __name__ == "__main__":
    main()
