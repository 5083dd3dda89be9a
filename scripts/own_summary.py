#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--own", type=pathlib.Path, required=True)
parser.add_argument("--make-log", type=pathlib.Path, required=True)
parser.add_argument("--floorplan-log", type=pathlib.Path, required=True)
parser.add_argument("--xcheck-log", type=pathlib.Path, required=True)
parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
args = parser.parse_args()

# check name, make target, result file, and the pattern of its result line
checks = [
    ("scan_chains", "scan-report", args.own / "scan_chains.txt", r"^scan_chains (PASS|FAIL)\b.*"),
    ("shift", "shift-sim", args.own / "shift.txt", r"^shift (PASS|FAIL)\b.*"),
    ("bist", "bist-tap", args.own / "bist.txt", r"^bist (PASS|FAIL)\b.*"),
    ("slvt", "slvt-share", args.own / "slvt.txt", r"^slvt (PASS|FAIL)\b.*"),
    ("clock_tree", "clock-tree", args.own / "clock_tree.txt", r"^clock_tree (PASS|FAIL)\b.*"),
    ("floorplan", "check-floorplan", args.floorplan_log, r"^check_floorplan: (floorplan clean|\d+ failures)$"),
    ("xcheck", "xcheck", args.xcheck_log, r"^XCHECK (PASS|FAIL)\b.*"),
]

stamp = args.own / "own_checks.stamp"
started = stamp.stat().st_mtime if stamp.exists() else None
make_log = args.make_log.read_text(errors="replace") if args.make_log.exists() else ""
failed_targets = set(re.findall(r"\*\*\* \[[^\]]*?:(?:\d+: )?([\w-]+)\] Error", make_log))

pending = {}
if args.pending.exists():
    for line in args.pending.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""

failures = 0
for name, target, path, pattern in checks:
    # a result counts only when written in this run, so a stale file never passes
    result = None
    if not path.exists():
        line = f"did not run, no {path}"
    elif started is None or path.stat().st_mtime < started:
        line = f"did not run, {path} is older than this run"
    else:
        matches = [match for match in (re.match(pattern, text) for text in path.read_text(errors="replace").splitlines())
                   if match]
        if not matches:
            line = f"no result line in {path}"
        else:
            line = matches[-1].group(0)
            result = matches[-1].group(1)
    passed = result in ("PASS", "floorplan clean") and target not in failed_targets
    if result is not None and not passed and target in failed_targets and result in ("PASS", "floorplan clean"):
        line += f" (but make {target} failed)"
    if passed and name in pending:
        verdict = "FAIL"
        line += ", but signoff/pending still lists it"
        failures += 1
    elif passed:
        verdict = "PASS"
    elif name in pending:
        verdict = "PENDING"
    else:
        verdict = "FAIL"
        failures += 1
    print(f"{name:12} {verdict:8} {line}")
    if verdict == "PENDING":
        print(f"{'':12} {'':8} pending: {pending[name]}")

print(f"own checks: {failures} failed" + (f", see {args.make_log}" if failures else ""))
sys.exit(1 if failures else 0)
