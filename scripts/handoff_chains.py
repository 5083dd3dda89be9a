#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

CHAINS = 16
COLUMNS = ["chain", "position", "kind", "instance", "cell", "clock", "branch", "inverts", "polarity", "flop"]

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
describe = commands.add_parser("describe")
describe.add_argument("trace", type=pathlib.Path)
describe.add_argument("roots", type=pathlib.Path)
describe.add_argument("out", type=pathlib.Path)
table = commands.add_parser("table")
table.add_argument("description", type=pathlib.Path)
table.add_argument("out", type=pathlib.Path)
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"handoff_chains: {message}")


def write_description():
    roots = {}
    for line in args.roots.read_text().splitlines():
        name, root = line.split("\t")
        roots[plain(name)] = plain(root)

    database = "?"
    elements = collections.defaultdict(list)
    ends = {}
    problems = []
    for line in args.trace.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "database":
            database = fields[1]
        elif fields[0] == "element":
            chain, kind, instance, master, branch = fields[1:6]
            elements[int(chain)].append((kind, plain(instance), master, plain(branch)))
        elif fields[0] == "end":
            ends[int(fields[1])] = (fields[2], plain(fields[3]))
        elif fields[0] == "error":
            problems.append(f"chain {fields[1]}: {plain(fields[2])}")
    for chain in range(CHAINS):
        status, message = ends.get(chain, ("missing", "not in the trace"))
        if status != "complete":
            problems.append(f"chain {chain} is {status}: {message}")
    if problems:
        fail(f"no description, {len(problems)} problems, the first: {problems[0]}")

    rows = []
    for chain in range(CHAINS):
        polarity = 0
        flops = 0
        rows.append([chain, 0, "scan_in", f"scan_in[{chain}]", "-", "-", "-", 0, 0, "-"])
        for position, (kind, instance, master, branch) in enumerate(elements[chain], start=1):
            inverts = 1 if kind in ("flop", "inverter") else 0
            clock = roots.get(instance, "-") if kind in ("flop", "lockup") else "-"
            if kind in ("flop", "lockup") and clock == "-":
                fail(f"no clock port traced for {instance}")
            if kind == "flop":
                flops += 1
            rows.append([chain, position, kind, instance, master, clock, branch if kind in ("flop", "lockup") else "-",
                         inverts, polarity, flops if kind == "flop" else "-"])
            polarity ^= inverts
        rows.append([chain, len(elements[chain]) + 1, "scan_out", ends[chain][1], "-", "-", "-", 0, polarity, "-"])

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as out:
        out.write(f"# dethead scan chains in shift order, written by scripts/handoff_chains.py from the trace of "
                  f"{database}\n")
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    flop_count = sum(1 for row in rows if row[2] == "flop")
    lockup_count = sum(1 for row in rows if row[2] == "lockup")
    print(f"handoff_chains: {CHAINS} chains, {flop_count} flops, {lockup_count} lockup latches in {args.out}")


# length and parity of each chain for the shift bench, counted from the description itself
def write_table():
    lines = [line for line in args.description.read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{args.description} does not start with the columns {' '.join(COLUMNS)}")
    chains = collections.defaultdict(lambda: {"flops": 0, "in": False, "out": None, "position": -1, "polarity": 0})
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{args.description} line {number} has {len(fields)} fields")
        chain = chains[int(fields[0])]
        position, inverts, polarity = int(fields[1]), int(fields[7]), int(fields[8])
        if position != chain["position"] + 1 or polarity != chain["polarity"]:
            fail(f"{args.description} line {number} does not follow the row before it in position or polarity")
        chain["position"] = position
        chain["polarity"] ^= inverts
        if fields[2] == "scan_in":
            chain["in"] = True
        elif fields[2] == "scan_out":
            chain["out"] = polarity
        elif fields[2] == "flop":
            chain["flops"] += 1
    broken = [index for index in range(CHAINS) if not chains[index]["in"] or chains[index]["out"] is None]
    if broken:
        fail(f"{args.description} lacks a scan port of chain {broken[0]}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as out:
        for index in range(CHAINS):
            out.write(f"{index} {chains[index]['flops']} {chains[index]['out']}\n")


if args.command == "describe":
    write_description()
else:
    write_table()
