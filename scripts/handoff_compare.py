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

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("corners", nargs="+")
args = parser.parse_args()


def read(path):
    slacks = {}
    for line in path.read_text().splitlines():
        port, direction, setup, hold, clock = line.split("\t")
        slacks[port] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold), direction)
    return slacks


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:.1f}"


# model minus flat for each port, so a positive difference is a model more optimistic than flat timing
failures = 0
for corner in args.corners:
    flat = read(args.folder / f"flat_{corner}.tsv")
    model = read(args.folder / f"model_{corner}.tsv")
    missing = sorted(set(flat) - set(model))
    if missing:
        print(f"{corner}: {len(missing)} ports of the netlist are not in the model, {missing[0]} first")
        failures += 1
    print(f"{corner}: group, ports, setup flat / model / largest difference, hold flat / model / largest difference")
    for label, pattern, direction in GROUPS:
        ports = [port for port in flat if re.search(pattern, port) and flat[port][2] == direction and port in model]
        if not ports:
            continue
        row = [corner, label, str(len(ports))]
        for side in (0, 1):
            differences = [(model[port][side] - flat[port][side], port) for port in ports
                           if flat[port][side] is not None and model[port][side] is not None]
            unmatched = [port for port in ports if (flat[port][side] is None) != (model[port][side] is None)]
            largest = max(differences, key=lambda item: abs(item[0])) if differences else None
            row += [text(worst(flat[port][side] for port in ports)), text(worst(model[port][side] for port in ports)),
                    f"{largest[0]:+.1f} ({largest[1]})" if largest else "-"]
            if unmatched:
                row.append(f"timed on one side only: {unmatched[0]}")
        print("\t".join(row))
sys.exit(1 if failures else 0)
