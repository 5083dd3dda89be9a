#!/usr/bin/env python3
"""Print the [power] feed points of signoff/dethead.toml for the bump checkerboard of the plan."""

PITCH = 50.0
FIRST = 25.0
SITES_X = 6
SITES_Y = 4
# the M9 pair under a bump column: VSS centred at 23.4 um, VDD at 26.6 um, every 50 um
STRAP = {"VDD": 1.6, "VSS": -1.6}
# each bump lands on its own rail's strap over a 16 um pad
PAD_POINTS = (-6.0, -3.0, 0.0, 3.0, 6.0)


def sources(net):
    points = []
    for i in range(SITES_X):
        for j in range(SITES_Y):
            vdd_site = (i + j) % 2 == 0
            if vdd_site != (net == "VDD"):
                continue
            x = FIRST + PITCH * i + STRAP[net]
            y = FIRST + PITCH * j
            points.extend((x, y + offset) for offset in PAD_POINTS)
    return points


def main():
    print("# feed points written by scripts/gen_bumps.py")
    for net in ("VDD", "VSS"):
        rows = ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x, y in sources(net))
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()
