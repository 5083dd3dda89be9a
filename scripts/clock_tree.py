#!/usr/bin/env python3
import argparse
import pathlib
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("corners", type=pathlib.Path, nargs="+", help="figures of scripts/clock_tree.tcl, one file a corner")
parser.add_argument("--figures", type=pathlib.Path, required=True)
parser.add_argument("--clocks", default="core_clk cfg_clk tck")
args = parser.parse_args()

failures = []
lines = []
table = []
sram_lines = []


def spread(values):
    mean = statistics.fmean(values)
    return min(values), max(values), mean, max(values) - min(values)


for path in args.corners:
    if not path.exists():
        failures.append(f"no figures in {path}")
        continue
    corner = path.stem
    sinks = {}
    feeds = {}
    macros = None
    ended = False
    for number, text in enumerate(path.read_text(errors="replace").splitlines(), 1):
        fields = text.split("\t")
        key = fields[0]
        try:
            if key == "corner":
                corner = fields[1]
            elif key in ("database", "parasitics"):
                lines.append(f"{key} {corner} {fields[1]}")
            elif key in ("constraints", "liberty", "opened"):
                pass
            elif key == "macros":
                macros = int(fields[1])
            elif key == "sink":
                clock, kind, pin, edge, latency, slew = fields[1:7]
                sinks.setdefault((clock, kind), {})[pin] = float(latency)
                float(slew)
            elif key == "unclocked":
                failures.append(f"{corner}: {fields[1]} clock pin {fields[2]} not reached, {fields[3]}")
            elif key == "unannotated":
                failures.append(f"{corner}: clock tree driver {fields[1]} has no extracted wires")
            elif key == "annotation":
                lines.append(f"parasitics {corner} {fields[1]}, {fields[2]} ({fields[3]})")
            elif key == "sram_feed" and len(fields) == 6:
                feeds[fields[1]] = fields[2:4] + [float(fields[4]), float(fields[5])]
            elif key == "sram_feed":
                feeds[fields[1]] = fields[2:]
            elif key == "failure":
                failures.append(f"{corner}: {fields[1]}")
            elif key == "end":
                ended = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            failures.append(f"{path}:{number}: unparsed line")
    if not ended:
        if not any(line.startswith(f"{corner}: ") for line in failures):
            failures.append(f"{corner}: figures end early, see the session's log beside {path}")
        continue

    for clock in args.clocks.split():
        if not sinks.get((clock, "register")):
            failures.append(f"{corner}: {clock} reaches no register")
    srams = {pin for (clock, kind), pins in sinks.items() if kind == "sram" for pin in pins}
    if macros is None:
        failures.append(f"{corner}: no count of macros")
    elif len(srams) != macros:
        failures.append(f"{corner}: {len(srams)} SRAM clock pins reached of {macros} macros")

    order = args.clocks.split()
    for (clock, kind), pins in sorted(sinks.items(), key=lambda item: (order.index(item[0][0]) if item[0][0] in order
                                                                       else len(order), item[0][1])):
        low, high, mean, skew = spread(list(pins.values()))
        offset = ""
        if kind == "sram" and sinks.get((clock, "register")):
            registers = statistics.fmean(sinks[(clock, "register")].values())
            offset = f"{mean - registers:+8.1f}"
            for pin, latency in sorted(pins.items()):
                feed = feeds.get(pin, ["no feed found"])
                if len(feed) == 4:
                    buffer, leaf, distance, leaf_latency = feed
                    where = f"buffer {buffer} on leaf {leaf}, {distance:.1f} um, leaf {leaf_latency:.1f} ps"
                else:
                    where = " ".join(feed)
                sram_lines.append(f"sram {corner} {pin} {latency:.1f} ps, {latency - registers:+.1f} ps from the "
                                  f"registers' mean, {where}")
        table.append(f"{clock:9} {corner:6} {kind:9} {len(pins):6} {low:7.1f} {high:7.1f} {mean:7.1f} {skew:7.1f} {offset}")

corners = ", ".join(path.stem for path in args.corners)
with open(args.figures, "w") as out:
    for line in lines:
        print(line, file=out)
    print("clock latency in ps at the active edge of each sink, nominal with the OCV derates removed. offset: the SRAM "
          "mean less the register mean", file=out)
    print(f"{'clock':9} {'corner':6} {'sinks':9} {'count':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7} {'offset':>8}",
          file=out)
    for line in table:
        print(line, file=out)
    for line in sram_lines:
        print(line, file=out)
    for line in failures:
        print(f"failure {line}", file=out)
    if failures:
        result = f"clock_tree FAIL {len(failures)} failures at {corners}"
    else:
        result = (f"clock_tree PASS {args.clocks.replace(' ', ', ')} at {corners}: every register and SRAM clock pin "
                  f"reached by a propagated clock, tree wires extracted")
    print(result, file=out)
print(result)
sys.exit(1 if failures else 0)
