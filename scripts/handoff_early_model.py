#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("delivered", type=pathlib.Path)
parser.add_argument("lower", type=pathlib.Path)
parser.add_argument("early", type=pathlib.Path)
args = parser.parse_args()

CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}


def fail(text):
    print(f"handoff_early_model FAIL {text}")
    sys.exit(1)


def counted(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


def names(items):
    items = sorted(items)
    return ", ".join(items[:5]) + (f" and {len(items) - 5} more" if len(items) > 5 else "")


class Group:
    def __init__(self, header):
        self.header = header
        self.body = []
        self.close = None

    def kind(self):
        return re.match(r"\s*(\w+)", self.header)[1]

    def name(self):
        found = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", self.header)
        return found[1] if found else ""

    def attribute(self, key):
        for item in self.body:
            if isinstance(item, str):
                found = re.fullmatch(rf"\s*{key}\s*:\s*\"?([^\";]*)\"?\s*;\s*", item)
                if found:
                    return found[1]
        return None

    def groups(self, kind=None):
        return [item for item in self.body if isinstance(item, Group) and kind in (None, item.kind())]

    def lines(self):
        yield self.header
        for item in self.body:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield self.close


def braces(line):
    outside = re.sub(r'"[^"]*"', "", line)
    return outside.count("{") - outside.count("}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    stack = [Group("")]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        depth = braces(line)
        if depth > 0:
            group = Group(line)
            stack[-1].body.append(group)
            stack.append(group)
        elif depth < 0:
            if len(stack) == 1:
                fail(f"{path} line {number} closes a group that was never opened")
            stack.pop().close = line
        else:
            stack[-1].body.append(line)
    if len(stack) > 1:
        fail(f"{path}: the group {stack[-1].header.strip()!r} is never closed")
    libraries = stack[0].groups("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries instead of one")
    cells = [cell for cell in libraries[0].groups("cell") if cell.name() == "dethead"]
    if len(cells) != 1:
        fail(f"{path} holds no cell dethead")
    return libraries[0], cells[0]


def output_pins(cell):
    pins = {}
    for item in cell.groups("pin") + [pin for bus in cell.groups("bus") for pin in bus.groups("pin")]:
        if item.attribute("direction") == "output":
            pins[item.name()] = item
    return pins


def clock_to_output(pin):
    arcs = {}
    for timing in pin.groups("timing"):
        if timing.attribute("timing_type") in CLOCK_TO_OUTPUT:
            key = tuple(timing.attribute(key) or "" for key in ("related_pin", "timing_type", "timing_sense", "when"))
            if key in arcs:
                fail(f"pin {pin.name()} has two arcs {' '.join(key).strip()}")
            arcs[key] = timing
    return arcs


def templates(library):
    return {group.name(): list(group.lines()) for group in library.groups("lu_table_template")}


delivered_library, delivered_cell = read(args.delivered)
lower_library, lower_cell = read(args.lower)
for key in ("nom_process", "nom_temperature", "nom_voltage"):
    if delivered_library.attribute(key) != lower_library.attribute(key):
        fail(f"{key} differs between {args.delivered} and {args.lower}, so the two are not of one corner")
delivered_pins = output_pins(delivered_cell)
lower_pins = output_pins(lower_cell)

for pins, other, path in ((delivered_pins, lower_pins, args.lower), (lower_pins, delivered_pins, args.delivered)):
    missing = set(pins) - set(other)
    if missing:
        fail(f"{counted(len(missing), 'output pin')} missing in {path}: {names(missing)}")

# each clock-to-output arc of the delivered model, with its tables taken from the lower-bound model
delivered_templates = templates(delivered_library)
lower_templates = templates(lower_library)
replaced = 0
changed = 0
for name, pin in delivered_pins.items():
    delivered_arcs = clock_to_output(pin)
    lower_arcs = clock_to_output(lower_pins[name])
    for arcs, other, path in ((delivered_arcs, lower_arcs, args.lower), (lower_arcs, delivered_arcs, args.delivered)):
        missing = [" ".join(key).strip() for key in arcs if key not in other]
        if missing:
            fail(f"pin {name}: the arc {missing[0]} is missing in {path}")
    for key, timing in delivered_arcs.items():
        source = lower_arcs[key]
        for table in source.groups():
            template = table.name()
            if template != "scalar" and delivered_templates.get(template) != lower_templates.get(template):
                fail(f"pin {name}: template {template} differs between {args.delivered} and {args.lower}")
        if list(source.lines()) != list(timing.lines()):
            changed += 1
        pin.body[pin.body.index(timing)] = source
        replaced += 1

if replaced == 0:
    fail(f"no clock-to-output arc in {args.delivered}")
if changed == 0:
    fail(f"the {replaced} clock-to-output arcs of {args.lower} equal those of {args.delivered}")

# own library name, so that a top can read it beside the delivered model
early_name = args.early.stem
delivered_library.header = re.sub(r"\(.*\)", f"({early_name})", delivered_library.header, count=1)
args.early.parent.mkdir(parents=True, exist_ok=True)
partial = args.early.with_name(args.early.name + ".partial")
partial.write_text("\n".join(delivered_library.lines()) + "\n")
partial.replace(args.early)
print(f"handoff_early_model: {replaced} clock-to-output arcs of {len(delivered_pins)} output pins from {args.lower}, "
      f"{changed} of them changed, in {args.early}")
