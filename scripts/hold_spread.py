#!/usr/bin/env python3
import collections
import os
import re
import statistics
import sys

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}


def fail(message):
    sys.exit(f"hold_spread: {message}")


def read_grt(path):
    slacks = collections.defaultdict(dict)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            corner, slack, end, start, launch, capture = fields
            old = slacks[corner].get(end)
            if old is None or float(slack) < old[0]:
                slacks[corner][end] = (float(slack), start, launch, capture)
    if not slacks:
        fail(f"{path}: no slacks")
    return slacks


def read_signoff(path):
    slacks = {}
    ended = False
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) != 7:
                fail(f"{path}: unparsed slack line")
            slack, end, start = float(fields[4]) * 1000, fields[5], fields[6]
            if end not in slacks or slack < slacks[end][0]:
                slacks[end] = (slack, start)
    if not ended or not slacks:
        fail(f"{path}: no end line or no hold slacks, so the sign-off run did not finish")
    return slacks


def read_netlist(path):
    cells, drivers, endpoint_nets = {}, {}, {}
    text = open(path).read()
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, instance, body = match.groups()
        instance = instance.lstrip("\\")
        cells[instance] = cell
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)", body):
            net = net.lstrip("\\")
            if pin in OUTPUTS:
                drivers[net] = instance
            else:
                endpoint_nets[(instance, pin)] = net
    if not cells:
        fail(f"{path}: no instances")
    return cells, drivers, endpoint_nets


def kind(end, start, launch, capture, netlist):
    cells, drivers, nets = netlist
    if "/" not in end:
        return "output port"
    instance, pin = end.rsplit("/", 1)
    if cells.get(instance, "").startswith("fakeram"):
        return "SRAM pin"
    if launch != capture:
        return f"crossing {launch} to {capture}"
    driver = drivers.get(nets.get((instance, pin), ""), "")
    if re.match(r"hold\d+$", driver):
        return "behind hold buffer"
    if pin == "SI":
        return "scan input"
    return "other"


def histogram(deltas, width):
    low = width * (min(deltas) // width)
    bins = collections.Counter(int((delta - low) // width) for delta in deltas)
    rows, peak = [], max(bins.values())
    for index in range(max(bins) + 1):
        start = low + index * width
        count = bins.get(index, 0)
        rows.append(f"{start:+7.1f} .. {start + width:+7.1f}  {count:6d}  " + "#" * -(-50 * count // peak))
    return rows


def main():
    grt = read_grt(os.environ["HOLD_SLACKS"])
    netlist = read_netlist(os.environ["HOLD_NETLIST"])
    width = float(os.environ.get("HOLD_BIN", "2"))
    margins = [float(value) for value in os.environ.get("HOLD_MARGINS", "15 20 25 30").split()]
    out = open(os.environ["HOLD_DELTAS"], "w")
    out.write("mode\tsignoff\tflow\tendpoint\tkind\tgrt_ps\tsignoff_ps\tdelta_ps\n")
    # sign-off corner against the flow corner that stands for it
    for pair in os.environ["HOLD_PAIRS"].split():
        mode, signoff_corner, flow_corner, path = pair.split(":", 3)
        final = read_signoff(path)
        flow = grt.get(flow_corner)
        if flow is None:
            fail(f"no corner {flow_corner} in {os.environ['HOLD_SLACKS']}")
        common = sorted(set(final) & set(flow))
        deltas, labels = [], {}
        for end in common:
            slack, start, launch, capture = flow[end]
            delta = final[end][0] - slack
            label = kind(end, start, launch, capture, netlist)
            deltas.append(delta)
            labels[end] = label
            out.write(f"{mode}\t{signoff_corner}\t{flow_corner}\t{end}\t{label}\t{slack:.2f}\t{final[end][0]:.2f}\t{delta:.2f}\n")
        print(f"== {mode} {signoff_corner} against global route {flow_corner}: {len(common)} endpoints in both, "
              f"{len(final) - len(common)} at sign-off only, {len(flow) - len(common)} at global route only")
        ordered = sorted(deltas)
        print(f"mean {statistics.mean(deltas):+.2f} ps, sigma {statistics.pstdev(deltas):.2f} ps, "
              f"0.1% {ordered[len(ordered) // 1000]:+.2f} ps, 1% {ordered[len(ordered) // 100]:+.2f} ps, "
              f"worst {ordered[0]:+.2f} ps, best {ordered[-1]:+.2f} ps")
        near_limit = float(os.environ.get("HOLD_NEAR", "40"))
        for title, chosen in (("all endpoints", common), (f"global route slack under {near_limit:g} ps",
                                                          [end for end in common if flow[end][0] < near_limit])):
            groups = collections.defaultdict(list)
            for end in chosen:
                groups[labels[end]].append(final[end][0] - flow[end][0])
            print(f"  {title}: {len(chosen)}")
            for label in sorted(groups, key=lambda name: min(groups[name])):
                values = sorted(groups[label])
                print(f"    {label:30s} {len(values):6d}  mean {statistics.mean(values):+6.2f}  sigma "
                      f"{statistics.pstdev(values):5.2f}  1% {values[len(values) // 100]:+6.2f}  worst {values[0]:+6.2f}")
        print(f"  failing at sign-off: {sum(1 for end in common if final[end][0] < 0)}")
        for margin in margins:
            between = sum(1 for end in flow if 15 <= flow[end][0] < margin)
            print(f"  global route slack in [15, {margin:g}) ps: {between} endpoints")
        print("histogram of sign-off minus global route (ps)")
        for row in histogram(deltas, width):
            print("  " + row)
    out.close()


if __name__ == "__main__":
    main()
