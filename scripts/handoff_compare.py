#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

GROUPS = [
    ("stream input", r"^s_axis_", "input"),
    ("stream input ready", r"^s_axis_", "output"),
    ("stream output", r"^m_axis_", "output"),
    ("stream output ready", r"^m_axis_", "input"),
    ("AXI4-Lite inputs", r"^s_axil_", "input"),
    ("AXI4-Lite outputs and irq", r"^(s_axil_|irq$)", "output"),
    ("TAP inputs", r"^(tms|tdi)$", "input"),
    ("TAP outputs", r"^(tdo|tdo_en)$", "output"),
    ("scan inputs", r"^scan_in", "input"),
    ("scan outputs", r"^scan_out", "output"),
    ("resets", r"^(core_rst_n|cfg_rst_n|trst_n)$", "input"),
]
RESETS = {"core_rst_n", "cfg_rst_n", "trst_n"}

# write_timing_model declares the supplies as plain input pins, which the flat netlist does not have
SUPPLIES = {"VDD", "VSS"}

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("corners", nargs="+")
parser.add_argument("--limit", type=float, default=10.0)
parser.add_argument("--derates", choices=["in", "out"], required=True)
args = parser.parse_args()
if args.limit < 0:
    parser.error("the limit must not be negative")

faults = []


def fault(text):
    faults.append(text)
    print(f"fault: {text}")


class Unreadable(Exception):
    pass


def parse(path):
    derates = None
    count = None
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        header = re.fullmatch(r"# (derates|ports) (\d+)", line)
        if count is not None:
            raise Unreadable(f"line {number} follows the end line")
        if number == 1:
            if not header or header[1] != "derates":
                raise Unreadable("line 1 is not the derate count")
            derates = int(header[2])
        elif header and header[1] == "ports":
            count = int(header[2])
        elif (len(fields) == 5 and fields[1] in ("input", "output") and fields[4]
              and all(re.fullmatch(r"-|-?\d+\.\d", field) for field in fields[2:4])):
            port, direction, setup, hold, _ = fields
            if port in slacks:
                raise Unreadable(f"line {number} gives {port} a second time")
            slacks[port] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold), direction)
        else:
            raise Unreadable(f"line {number} cannot be read: {line[:60]!r}")
    if count is None:
        raise Unreadable("the end line is missing, so the report is cut short")
    if count != len(slacks):
        raise Unreadable(f"the end line counts {count} ports, the report holds {len(slacks)}")
    return derates, slacks


def read(path):
    if not path.is_file():
        fault(f"{path} is missing")
        return None
    try:
        return parse(path)
    except Unreadable as problem:
        fault(f"{path}: {problem}")
        return None


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:.1f}"


def counted(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


def names(ports):
    return ", ".join(ports[:5]) + (f" and {len(ports) - 5} more" if len(ports) > 5 else "")


# model minus flat for each port, so a positive difference is a model more optimistic than flat timing
print(f"derates {args.derates}, limit {args.limit:g} ps on model - flat, reset pins apart")
beyond = {}
for corner in args.corners:
    flat_path = args.folder / f"flat_{corner}.tsv"
    model_path = args.folder / f"model_{corner}.tsv"
    flat_report = read(flat_path)
    model_report = read(model_path)
    if flat_report is None or model_report is None:
        continue
    (flat_derates, flat), (model_derates, model) = flat_report, model_report

    # the setting checked against what each session held
    if args.derates == "out":
        for path, derates in ((flat_path, flat_derates), (model_path, model_derates)):
            if derates:
                fault(f"{path}: the session held {derates} derates, although the setting leaves them out")
    elif not flat_derates:
        fault(f"{flat_path}: the session held no derate, although the setting keeps them")

    for port in sorted(SUPPLIES & set(flat)):
        fault(f"{corner}: supply pin {port} is a port of the netlist")
    for port in sorted(SUPPLIES & set(model)):
        if model[port][:2] != (None, None):
            fault(f"{corner}: supply pin {port} of the model is timed")
    only_flat = [port for port in flat if port not in model and port not in SUPPLIES]
    only_model = [port for port in model if port not in flat and port not in SUPPLIES]
    if only_flat:
        fault(f"{corner}: {counted(len(only_flat), 'port')} of the netlist missing from the model: {names(only_flat)}")
    if only_model:
        fault(f"{corner}: {counted(len(only_model), 'port')} of the model missing from the netlist: "
              f"{names(only_model)}")
    common = [port for port in flat if port in model and port not in SUPPLIES]
    turned = [port for port in common if flat[port][2] != model[port][2]]
    if turned:
        fault(f"{corner}: {counted(len(turned), 'port')} with another direction in the model: {names(turned)}")

    print(f"{corner}: group, ports, setup flat / model / largest difference, hold flat / model / largest difference")
    for label, pattern, direction in GROUPS:
        ports = [port for port in common if re.search(pattern, port) and flat[port][2] == direction]
        if not ports:
            continue
        row = [corner, label, str(len(ports))]
        for side in (0, 1):
            differences = [(model[port][side] - flat[port][side], port) for port in ports
                           if flat[port][side] is not None and model[port][side] is not None]
            largest = max(differences, key=lambda item: abs(item[0])) if differences else None
            row += [text(worst(flat[port][side] for port in ports)), text(worst(model[port][side] for port in ports)),
                    f"{largest[0]:+.1f} ({largest[1]})" if largest else "-"]
        print("\t".join(row))

    # every port beyond the limit in setup or hold
    counted_rows, reset_rows = [], []
    one_side = []
    for port in common:
        row = [corner, port]
        outside = False
        for side in (0, 1):
            flat_value, model_value = flat[port][side], model[port][side]
            if (flat_value is None) != (model_value is None):
                one_side.append(f"{port} {('setup', 'hold')[side]}")
            difference = None
            if flat_value is not None and model_value is not None:
                difference = round(model_value - flat_value, 1)
                outside = outside or abs(difference) > args.limit
            row += [text(flat_value), text(model_value), "-" if difference is None else f"{difference:+.1f}"]
        if outside:
            (reset_rows if port in RESETS else counted_rows).append(row)
    if one_side:
        fault(f"{corner}: {counted(len(one_side), 'check')} timed on one side only: {names(one_side)}")
    untimed = [port for port in common if flat[port][:2] == model[port][:2] == (None, None)]
    print(f"{corner}: {counted(len(untimed), 'port')} untimed on both sides: {names(untimed)}")
    beyond[corner] = len(counted_rows)
    print(f"{corner}: {counted(len(counted_rows), 'port')} beyond {args.limit:g} ps, "
          "setup flat / model / difference, hold flat / model / difference")
    for row in counted_rows:
        print("\t".join(row))
    print(f"{corner}: {counted(len(reset_rows), 'reset pin')} beyond {args.limit:g} ps, not counted")
    for row in reset_rows:
        print("\t".join(row))

total = sum(beyond.values())
verdict = "FAIL" if total or faults else "PASS"
corners = ", ".join(f"{corner} {count}" for corner, count in beyond.items()) or "no corner compared"
print(f"handoff_compare {verdict} {counted(total, 'port')} beyond {args.limit:g} ps ({corners}), "
      f"{counted(len(faults), 'fault')}, derates {args.derates}")
sys.exit(1 if verdict == "FAIL" else 0)
