#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sta_script", type=pathlib.Path)
parser.add_argument("folder", type=pathlib.Path)
args = parser.parse_args()


def fail(text):
    print(f"handoff_lower_capacitance FAIL {text}")
    sys.exit(1)


def braces(line):
    outside = re.sub(r'"[^"]*"', "", line)
    return outside.count("{") - outside.count("}")


# the library list of sign-off's timing script, in its order
libraries = []
for line in args.sta_script.read_text().splitlines():
    found = re.fullmatch(r"set ::so::libs \[list (.*)\]", line)
    if found:
        libraries = [quoted or bare for quoted, bare in re.findall(r'"([^"]*)"|(\S+)', found[1])]
if not libraries:
    fail(f"no library list in {args.sta_script}")

names = [re.sub(r"\.gz$", "", pathlib.Path(library).name) for library in libraries]
if len(set(names)) != len(names):
    fail(f"two libraries of {args.sta_script} share a file name")

ATTRIBUTE = re.compile(r"(\s*)(rise_|fall_|)capacitance(_range)?\s*(:|\()\s*([^;]*?)\)?\s*;\s*")

args.folder.mkdir(parents=True, exist_ok=True)
summary = []
total = 0
for library, name in zip(libraries, names):
    source = pathlib.Path(library)
    if not source.is_file():
        fail(f"{source} is missing")
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as file:
        lines = file.read().splitlines()

    # direct capacitance attributes of each group, by the line that opens it
    attributes = {}
    stack = []
    for number, line in enumerate(lines):
        found = ATTRIBUTE.fullmatch(line)
        if found and stack:
            attributes.setdefault(stack[-1], []).append((number, found))
        depth = braces(line)
        if depth > 0:
            stack.append(number)
        elif depth < 0:
            if not stack:
                fail(f"{source} line {number + 1} closes a group that was never opened")
            stack.pop()
    if stack:
        fail(f"{source}: the group of line {stack[-1] + 1} is never closed")

    # each ranged pin takes the lower bound for rise and fall, and capacitance the larger of the two as in the kit
    changed = 0
    for group, found in attributes.items():
        ranges = {match[2]: match for _, match in found if match[3]}
        if not ranges:
            continue
        plain = {match[2]: number for number, match in found if not match[3]}
        lower = {}
        for edge in ("rise_", "fall_"):
            if edge not in ranges:
                fail(f"{source} line {group + 1}: {edge}capacitance_range is missing beside the other range")
            if edge not in plain:
                fail(f"{source} line {group + 1}: {edge}capacitance is missing beside its range")
            bounds = [value.strip() for value in ranges[edge][5].split(",")]
            if len(bounds) != 2 or float(bounds[0]) > float(bounds[1]):
                fail(f"{source} line {group + 1}: {edge}capacitance_range cannot be read")
            lower[edge] = bounds[0]
            lines[plain[edge]] = f"{ranges[edge][1]}{edge}capacitance : {lower[edge]};"
        if "" in plain:
            larger = max(lower.values(), key=float)
            lines[plain[""]] = f"{ranges['rise_'][1]}capacitance : {larger};"
        for number, match in found:
            if match[3]:
                lines[number] = None
        changed += 1

    kept = [line for line in lines if line is not None]
    if any("capacitance_range" in line for line in kept):
        fail(f"{source}: a capacitance range is left that was not read")
    (args.folder / name).write_text("\n".join(kept) + "\n")
    summary.append(f"{args.folder / name}\t{changed}")
    total += changed

if total == 0:
    fail(f"no pin of the {len(libraries)} libraries has a capacitance range")
(args.folder / "libraries.txt").write_text("\n".join(summary) + "\n")
print(f"handoff_lower_capacitance: {total} pins at the lower bound in {len(libraries)} libraries, "
      f"listed in {args.folder / 'libraries.txt'}")
