#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

CHAINS = 16
BALANCE_LIMIT = 2

parser = argparse.ArgumentParser()
parser.add_argument("trace", type=pathlib.Path)
parser.add_argument("--rst", type=pathlib.Path)
parser.add_argument("--figures", type=pathlib.Path, required=True)
parser.add_argument("--table", type=pathlib.Path, required=True)
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def register(name):
    name = re.sub(r"\$.*$", "", plain(name))
    return re.sub(r"\[\d+\]$", "", name)


# read the trace
database = "?"
elements = collections.defaultdict(list)
ends = {}
errors = collections.defaultdict(list)
nonscan = []
twins = {}
for line in args.trace.read_text().splitlines():
    fields = line.split("\t")
    if fields[0] == "database":
        database = fields[1]
    elif fields[0] == "element":
        chain, kind, instance, master, clock, role = fields[1:7]
        elements[int(chain)].append((kind, plain(instance), master, plain(clock), role))
    elif fields[0] == "end":
        ends[int(fields[1])] = (fields[2], plain(fields[3]))
    elif fields[0] == "error":
        errors[int(fields[1])].append(plain(fields[2]))
    elif fields[0] == "twin":
        twins[plain(fields[1])] = plain(fields[2])
        twins[plain(fields[2])] = plain(fields[1])
    elif fields[0] == "nonscan":
        nonscan.append((plain(fields[1]), fields[2], fields[3], fields[4]))

failures = []
notes = []
chains = []
for chain in range(CHAINS):
    if chain not in ends:
        failures.append(f"chain {chain} is missing from the trace")
        continue
    status, message = ends[chain]
    if status != "complete":
        failures.append(f"chain {chain} is broken: {message}")
    failures += [f"chain {chain}: {message}" for message in errors[chain]]

    flops = [element for element in elements[chain] if element[0] == "flop"]
    lockups = [element for element in elements[chain] if element[0] == "lockup"]
    inverters = sum(1 for element in elements[chain] if element[0] == "inverter")
    buffers = sum(1 for element in elements[chain] if element[0] == "buffer")

    # every flop inverts, and so does every inverter on the way
    parity = (len(flops) + inverters) % 2

    # a change of clock branch needs a lockup latch on the launching branch. a gate that the tree builder
    # cloned keeps the clock and enable of its original, so the two count as one branch
    launch = None
    latches = []
    for kind, instance, master, clock, role in elements[chain]:
        if kind == "lockup":
            latches.append((instance, clock))
        elif kind == "flop":
            if launch is not None:
                launch_instance, launch_clock = launch
                if clock != launch_clock and not latches:
                    if twins.get(clock) == launch_clock:
                        notes.append(f"chain {chain}: {launch_instance} on {launch_clock} feeds {instance} on "
                                     f"{clock}, a clone with the same clock and enable, with no lockup latch")
                    else:
                        failures.append(f"chain {chain}: {launch_instance} on {launch_clock} feeds {instance} "
                                        f"on {clock} with no lockup latch")
                for latch, latch_clock in latches:
                    if clock != launch_clock and latch_clock != launch_clock:
                        failures.append(f"chain {chain}: lockup {latch} runs on {latch_clock}, "
                                        f"but {launch_instance} launches on {launch_clock}")
                    if clock == launch_clock:
                        notes.append(f"chain {chain}: lockup {latch} sits between two flops of {clock}")
            launch = (instance, clock)
            latches = []

    if flops and "first stage" in flops[-1][4]:
        failures.append(f"chain {chain} ends on {flops[-1][1]}, a {flops[-1][4]}")
    if not flops and status == "complete":
        failures.append(f"chain {chain} holds no flop")

    regions = []
    for flop in flops:
        region = flop[1].split(".")[0]
        if regions and regions[-1][0] == region:
            regions[-1][1] += 1
        else:
            regions.append([region, 1])
    chains.append(dict(index=chain, status=status, length=len(flops), lockups=len(lockups),
                       buffers=buffers, inverters=inverters, parity=parity, regions=regions))

complete = [chain for chain in chains if chain["status"] == "complete"]
lengths = [chain["length"] for chain in complete]
balance = max(lengths) - min(lengths) if lengths else 0
if balance > BALANCE_LIMIT:
    failures.append(f"chain lengths differ by {balance} flops, more than {BALANCE_LIMIT}")

groups = collections.defaultdict(collections.Counter)
for instance, master, clock, reason in nonscan:
    groups[reason][register(instance)] += 1
for reason, label in (("scan flop off the chains", "scan flops are off the chains"),
                      ("-", "flops are off the chains with no reason")):
    if groups[reason]:
        first = sorted(groups[reason])[0]
        failures.append(f"{sum(groups[reason].values())} {label}, {first} among them")
    else:
        del groups[reason]

flop_count = sum(lengths)
lockup_count = sum(chain["lockups"] for chain in chains)
verdict = "PASS" if not failures else "FAIL"
if failures:
    result = f"scan_chains FAIL {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else "")
else:
    result = (f"scan_chains PASS {len(complete)} chains, {flop_count} flops, lengths {min(lengths)} to "
              f"{max(lengths)}, {lockup_count} lockup latches")

# figures, and the chain table that the shift bench reads
args.figures.parent.mkdir(parents=True, exist_ok=True)
with args.figures.open("w") as out:
    out.write(f"database {database}\n")
    for chain in chains:
        out.write(f"chain {chain['index']} {chain['status']} length {chain['length']} lockups {chain['lockups']} "
                  f"parity {chain['parity']}\n")
    out.write(f"flops {flop_count}\nlockups {lockup_count}\nbalance {balance}\n")
    for reason, registers in sorted(groups.items()):
        out.write(f"nonscan {sum(registers.values())} {reason}\n")
    for failure in failures:
        out.write(f"failure {failure}\n")
    out.write(result + "\n")
with args.table.open("w") as out:
    for chain in complete:
        out.write(f"{chain['index']} {chain['length']} {chain['parity']}\n")

# the chain report
rst = [
    ".. generated by scripts/scan_report.py from the trace of scripts/scan_chains.tcl, do not edit",
    "",
    "Scan chains",
    "===========",
    "",
    f"The chains were traced in ``{database}`` from each ``scan_in`` port through buffers, inverters "
    "and lockup latches to the scan input of the next flop, up to the ``scan_out`` port. Every scan flop "
    "has only a QN output, so each stage inverts. A chain of n flops returns the bit shifted in n clock "
    "edges earlier, complemented when its parity is 1.",
    "",
    f"The {len(complete)} complete chains hold {flop_count} scan flops and {lockup_count} lockup latches. "
    f"The longest and the shortest chain differ by {balance} {'flop' if balance == 1 else 'flops'}, "
    f"and at most {BALANCE_LIMIT} are allowed.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 6 8 8 8 6 64",
    "",
    "   * - chain",
    "     - flops",
    "     - lockup latches",
    "     - buffers and inverters",
    "     - parity",
    "     - regions in shift order (flops)",
]
for chain in chains:
    regions = ", ".join(f"{name} ({count})" for name, count in chain["regions"]) or "none"
    if chain["status"] != "complete":
        regions += ", broken"
    rst += [
        f"   * - {chain['index']}",
        f"     - {chain['length']}",
        f"     - {chain['lockups']}",
        f"     - {chain['buffers'] + chain['inverters']}",
        f"     - {chain['parity']}",
        f"     - {regions}",
    ]
rst += [
    "",
    "A lockup latch is required wherever the clock branch changes along a chain, that is the clock gate or "
    "clock port found by tracing a clock pin back through buffers and inverters. It must run on the branch "
    "of the flop that launches into it. A clock gate that the tree builder cloned has the clock and "
    "enable of its original, and the two count as one branch, whose skew the shift-mode hold check "
    "covers like that of any other branch.",
    "",
    "Flops off the chains",
    "--------------------",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 30 8 62",
    "",
    "   * - reason",
    "     - flops",
    "     - registers",
]
for reason, registers in sorted(groups.items()):
    names = ", ".join(f"{name} ({count})" if count > 1 else name for name, count in sorted(registers.items()))
    rst += [
        f"   * - {'none found' if reason == '-' else reason}",
        f"     - {sum(registers.values())}",
        f"     - {names}",
    ]
rst += ["", "Result", "------", ""]
if failures:
    rst.append(f"The check fails with {len(failures)} findings:")
    rst.append("")
    rst += [f"* {failure}" for failure in failures]
else:
    rst.append("The check passes. Every chain is complete, every change of clock branch has a lockup latch, "
               "no chain ends on a synchronizer and every flop off the chains has a reason.")
if notes:
    rst += ["", "Notes on branches that are one in logic:", ""]
    rst += [f"* {note}" for note in notes]
if args.rst:
    args.rst.parent.mkdir(parents=True, exist_ok=True)
    args.rst.write_text("\n".join(rst) + "\n")

print(result)
sys.exit(0 if verdict == "PASS" else 1)
