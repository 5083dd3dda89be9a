#!/usr/bin/env python3
"""Keep or drop each flow stage's results by the content of its inputs, not by file dates."""

import argparse
import glob
import hashlib
import json
import os
import sys
import time

# stage, its inputs, the prefixes of its files in results, logs and reports, and the result that ends it
STAGES = [
    ("synth", ["rtl/*.v", "constraints/*.sdc", "flow/config.mk"],
     ["1_", "mem.json", "clock_period.txt", "synth_"], "1_synth.odb"),
    ("floorplan", ["flow/floorplan.mk", "flow/scripts/core_area.tcl", "flow/scripts/scan_swap.tcl",
                   "flow/scripts/floorplan.tcl", "flow/scripts/pdn.tcl"],
     ["2_"], "2_floorplan.odb"),
    ("place", ["flow/place.mk", "flow/scripts/global_place.tcl", "flow/scripts/place_post.tcl",
               "flow/scripts/scan_stitch.tcl", "flow/scripts/global_connect.tcl", "flow/scripts/set_rc.tcl",
               "flow/scripts/fanout_limit.tcl"],
     ["3_"], "3_place.odb"),
    ("cts", ["flow/cts.mk", "flow/scripts/cts_pre.tcl", "flow/scripts/cts_post.tcl", "flow/scripts/clock_branch.tcl"],
     ["4_"], "4_cts.odb"),
    ("grt", ["flow/route.mk", "flow/scripts/route_*.tcl"],
     ["5_1_"], "5_1_grt.odb"),
    ("route", [],
     ["5_2_", "5_3_", "5_route"], "5_route.odb"),
    ("final", ["flow/final.mk", "flow/scripts/final_*.tcl"],
     ["6_"], "6_final.gds"),
]


def digest(patterns, settings, previous):
    hasher = hashlib.sha256(previous.encode())
    hasher.update(settings.encode())
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            hasher.update(path.encode())
            with open(path, "rb") as handle:
                hasher.update(handle.read())
    return hasher.hexdigest()


def stage_files(work, variant, prefixes):
    found = []
    for kind in ("results", "logs", "reports"):
        folder = os.path.join(work, kind, "asap7", "dethead", variant)
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            if any(name.startswith(prefix) for prefix in prefixes):
                found.append(os.path.join(folder, name))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--work", default="build/flow")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--settings", default="")
    args = parser.parse_args()

    stamp_path = os.path.join(args.work, "stamps", args.variant + ".json")
    stored = {}
    if os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            stored = json.load(handle)

    results = os.path.join(args.work, "results", "asap7", "dethead", args.variant)
    keys = {}
    previous = ""
    for name, inputs, _, _ in STAGES:
        previous = digest(inputs, args.settings, previous)
        keys[name] = previous

    if args.action == "record":
        recorded = {}
        for name, _, _, last in STAGES:
            if not os.path.exists(os.path.join(results, last)):
                break
            recorded[name] = keys[name]
        os.makedirs(os.path.dirname(stamp_path), exist_ok=True)
        with open(stamp_path, "w") as handle:
            json.dump(recorded, handle, indent=1)
        print(f"flow stamps recorded: {', '.join(recorded) or 'none'}")
        return 0

    # stages that still match are dated in order, so make keeps them; the first that differs goes with all after it
    moment = time.time()
    stale = False
    for name, _, prefixes, last in STAGES:
        files = stage_files(args.work, args.variant, prefixes)
        finished = os.path.exists(os.path.join(results, last))
        if not stale and finished and stored.get(name) == keys[name]:
            moment += 1
            for path in files:
                os.utime(path, (moment, moment))
            print(f"flow stage kept: {name}")
            continue
        if files:
            print(f"flow stage redone: {name}")
        stale = True
        for path in files:
            if os.path.isdir(path):
                continue
            os.remove(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
