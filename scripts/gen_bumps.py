#!/usr/bin/env python3
"""Print the [power] feed points of signoff/dethead.toml for the bump checkerboard of the plan."""

PITCH = 50.0
FIRST = 25.0
SITES_X = 6
SITES_Y = 4

# M9 pairs as built by flow/scripts/pdn.tcl: VSS centred 1.5 um left of a bump column, VDD 1.5 um right, every 6.25 um
STRAP_PITCH = 6.25
STRAP_WIDTH = 2.0
STRAP = {"VDD": 1.5, "VSS": -1.5}

# a bump lands on every strap of its own net that lies wholly under its 16 um pad
PAD = 16.0
PAD_POINTS = (-6.0, -3.0, 0.0, 3.0, 6.0)


def strap_offsets(net):
    offsets = []
    for k in range(-3, 4):
        centre = STRAP[net] + STRAP_PITCH * k
        if abs(centre) + STRAP_WIDTH / 2 <= PAD / 2:
            offsets.append(centre)
    return offsets


def sources(net):
    points = []
    for i in range(SITES_X):
        for j in range(SITES_Y):
            vdd_site = (i + j) % 2 == 0
            if vdd_site != (net == "VDD"):
                continue
            for dx in strap_offsets(net):
                x = FIRST + PITCH * i + dx
                y = FIRST + PITCH * j
                points.extend((x, y + dy) for dy in PAD_POINTS)
    return points


def main():
    print("# feed points written by scripts/gen_bumps.py")
    for net in ("VDD", "VSS"):
        rows = ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in sources(net))
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()
