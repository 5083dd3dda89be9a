#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["model", "flat", "wrapper"])
parser.add_argument("sdc", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("--derates", choices=["in", "out"], default="in")
args = parser.parse_args()

text = args.sdc.read_text()
if "create_clock" not in text:
    sys.exit(f"handoff_sdc: {args.sdc} creates no clock")
commands = re.sub(r"\\\n\s*", " ", text).splitlines()

# port delays of the comparison count from the clock pin, with no reference pin inside the block and
# no outside budget, so that a port's slack is the negated setup or hold time that it needs
def at_pin(command):
    command = re.sub(r"\s-reference_pin \[get_pins \{[^}]*\}\]", "", command)
    return re.sub(r"^(set_(input|output)_delay) [-\d.e]+", r"\1 0.000000", command)

# what a top sees of the block, ports and clocks only. a derate would scale each model arc like one cell
def at_ports(command):
    if command.startswith(("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load")):
        return True
    if command.startswith(("set_max_delay", "set_min_delay", "set_false_path", "set_case_analysis",
                           "set_input_delay", "set_output_delay")):
        return "get_pins" not in command and "get_cells" not in command
    return False

kept = []
for command in commands:
    if command.startswith("set_driving_cell"):
        continue
    if args.derates == "out" and command.startswith("set_timing_derate"):
        continue
    if args.kind != "model" and command.startswith(("set_input_delay", "set_output_delay")):
        command = at_pin(command)
    if args.kind == "wrapper" and not at_ports(command):
        continue
    kept.append(command)

# one delay a port and edge is enough once the values are equal
unique = list(dict.fromkeys(kept))
args.out.parent.mkdir(parents=True, exist_ok=True)
setting = args.kind if args.derates == "in" else f"{args.kind}, derates out"
args.out.write_text(f"# written by scripts/handoff_sdc.py ({setting}) from {args.sdc}\n" + "\n".join(unique) + "\n")
