#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
loads_command = commands.add_parser("loads")
loads_command.add_argument("written", type=pathlib.Path)
loads_command.add_argument("loads", type=pathlib.Path)
model_command = commands.add_parser("model")
model_command.add_argument("side", choices=["late", "early"])
model_command.add_argument("written", type=pathlib.Path)
model_command.add_argument("measured", type=pathlib.Path)
model_command.add_argument("model", type=pathlib.Path)
args = parser.parse_args()

CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")

# columns of the measurement after port, clock, edge, point and load, late then early
COLUMNS = {"late": {"cell_rise": 5, "cell_fall": 6, "rise_transition": 7, "fall_transition": 8},
           "early": {"cell_rise": 9, "cell_fall": 10, "rise_transition": 11, "fall_transition": 12}}


def fail(text):
    print(f"handoff_port_tables FAIL {text}")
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

    def set_attribute(self, key, value):
        for number, item in enumerate(self.body):
            if isinstance(item, str):
                found = re.fullmatch(rf"(\s*){key}\s*:.*", item)
                if found:
                    self.body[number] = f"{found[1]}{key} : {value};"
                    return True
        return False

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


def numbers(table, key):
    for item in table.body:
        if isinstance(item, str):
            found = re.fullmatch(rf'\s*{key}\s*\(\s*"([^"]*)"\s*\)\s*;\s*', item)
            if found:
                return [float(value) for value in found[1].split(",")]
    return None


def template_index(library):
    return {group.name(): None if group.attribute("variable_2") else numbers(group, "index_1")
            for group in library.groups("lu_table_template")}


# every clock-to-output arc of the written model with the load axis of its tables
def arcs(library, cell, path):
    templates = template_index(library)
    found = {}
    for name, pin in output_pins(cell).items():
        for timing in pin.groups("timing"):
            edge = timing.attribute("timing_type")
            if edge not in CLOCK_TO_OUTPUT:
                continue
            key = (name, timing.attribute("related_pin") or "", edge)
            if key in found:
                fail(f"{path}: pin {name} has two arcs from {key[1]} {edge}")
            if timing.attribute("when"):
                fail(f"{path}: pin {name}, the arc from {key[1]} {edge} has a when condition")
            tables = {table.kind(): table for table in timing.groups() if table.kind() in TABLES}
            missing = [kind for kind in TABLES if kind not in tables]
            if missing:
                fail(f"{path}: pin {name}, the arc from {key[1]} {edge} has no {missing[0]} table")
            axis = None
            for kind, table in tables.items():
                index = numbers(table, "index_1") or templates.get(table.name())
                values = numbers(table, "values")
                if not index or numbers(table, "index_2") or templates.get(table.name()) is None:
                    fail(f"{path}: pin {name}, {kind} is not a table over the output load alone")
                if values is None or len(values) != len(index) or len(index) != len(templates[table.name()]):
                    fail(f"{path}: pin {name}, {kind} has {len(values or [])} values on {len(index)} load "
                         f"points, its template {table.name()} {len(templates[table.name()])}")
                if axis is not None and index != axis:
                    fail(f"{path}: pin {name}, the tables of the arc from {key[1]} {edge} differ in load points")
                axis = index
            found[key] = (timing, tables, axis)
    if not found:
        fail(f"no clock-to-output arc in {path}")
    return found


def write(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(path.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(path)


library, cell = read(args.written)
model_arcs = arcs(library, cell, args.written)
points = {len(axis) for _, _, axis in model_arcs.values()}
if len(points) != 1:
    fail(f"{args.written}: the output tables have {' and '.join(map(str, sorted(points)))} load points")
point_count = points.pop()

if args.command == "loads":
    lines = [f"# points {point_count}"]
    for (port, clock, edge), (_, _, axis) in model_arcs.items():
        lines.append("\t".join([port, clock, edge] + [f"{load:.5f}" for load in axis]))
    write(args.loads, lines)
    print(f"handoff_port_tables: {len(model_arcs)} arcs at {point_count} load points in {args.loads}")
    sys.exit(0)

# measured arrivals and slews, a row an arc and load point
if not args.measured.is_file():
    fail(f"{args.measured} is missing")
measured = {}
ends = {}
for number, line in enumerate(args.measured.read_text().splitlines(), 1):
    found = re.fullmatch(r"# (point|arcs) (\d+)", line)
    if found:
        ends.setdefault(found[1], []).append(int(found[2]))
        continue
    fields = line.split("\t")
    try:
        port, clock, edge, point, load = fields[:5]
        row = [None if value == "-" else float(value) for value in fields[5:]]
        point = int(point)
        load = float(load)
    except ValueError:
        fail(f"{args.measured} line {number} cannot be read: {line[:60]!r}")
    if len(row) != 8:
        fail(f"{args.measured} line {number} has {len(fields)} fields instead of 13")
    if (port, clock, edge, point) in measured:
        fail(f"{args.measured} line {number}: {port} from {clock} {edge} measured twice at point {point}")
    measured[(port, clock, edge, point)] = (load, row)
if ends.get("point") is None or len(ends["point"]) != len(ends.get("arcs", [])):
    fail(f"{args.measured}: the measurement of a load point has no end line")

extra = {key[0] for key in measured if key[:3] not in model_arcs}
if extra:
    fail(f"{counted(len(extra), 'port')} measured without a clock-to-output arc in {args.written}: {names(extra)}")

# each table of the arc, point by point from the measurement
missing = []
for (port, clock, edge), (timing, tables, axis) in model_arcs.items():
    for point, index in enumerate(axis, 1):
        key = (port, clock, edge, point)
        if key not in measured:
            missing.append(f"{port} from {clock} {edge} at {index:g} fF")
            continue
        load, row = measured[key]
        if abs(load - index) > 1e-4:
            fail(f"{port} from {clock} {edge}: load point {point} was measured at {load:g} fF, "
                 f"the table has {index:g} fF")
        for kind, column in COLUMNS[args.side].items():
            if row[column - 5] is None:
                fail(f"{port} from {clock} {edge}: no {args.side} path for {kind} at {index:g} fF")
if missing:
    fail(f"{counted(len(missing), 'load point')} not measured, first {missing[0]}")

for (port, clock, edge), (timing, tables, axis) in model_arcs.items():
    for kind, column in COLUMNS[args.side].items():
        values = [measured[(port, clock, edge, point)][1][column - 5] for point in range(1, len(axis) + 1)]
        table = tables[kind]
        for number, item in enumerate(table.body):
            if isinstance(item, str) and re.match(r"\s*values\s*\(", item):
                indent = re.match(r"\s*", item)[0]
                table.body[number] = f'{indent}values("{",".join(f"{value:.5f}" for value in values)}");'

# the net of each output is inside the tables now, so a top must add only its own load
pins = output_pins(cell)
for name, pin in pins.items():
    if not pin.set_attribute("capacitance", "0.0000"):
        fail(f"{args.written}: output pin {name} has no capacitance")

model_name = args.model.stem
library.header = re.sub(r"\(.*\)", f"({model_name})", library.header, count=1)
write(args.model, list(library.lines()))
print(f"handoff_port_tables: {len(model_arcs)} clock-to-output arcs of {len(pins)} output pins at "
      f"{point_count} load points, {args.side} arrivals, in {args.model}")
