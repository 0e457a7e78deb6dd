#!/usr/bin/env python3
# ============================================================================
# final_correlation.py    Final stage slacks against sign-off's
# ============================================================================

import argparse
import csv
import pathlib
import sys

SCENES = {
    "func_slow": ("func", "slow_1p08V_125C"),
    "mbist_slow": ("mbist", "slow_1p08V_125C"),
    "func_fast": ("func", "fast_1p32V_m40C"),
    "mbist_fast": ("mbist", "fast_1p32V_m40C"),
    "shift_fast": ("shift", "fast_1p32V_m40C"),
}
CHECKS = {"max": "setup", "min": "hold"}


def plain(name):
    return name.replace("\\", "")


def signoff_slacks(folder, mode, corner):
    path = folder / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"final_correlation: no sign-off timing at {path}")
    slacks = {}
    with path.open() as file:
        for row in csv.reader(file, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 6:
                sys.exit(f"final_correlation: unparsed line in {path}: {row}")
            key = (row[1], plain(row[5]))
            value = float(row[4])
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        sys.exit(f"final_correlation: no slack rows in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", type=pathlib.Path, help="final stage's paths table")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off's timing folder")
    parser.add_argument("--tolerance", type=float, default=0.02)
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    rows = []
    with args.paths.open() as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in SCENES or fields[2] not in CHECKS:
                sys.exit(f"final_correlation: unparsed line in {args.paths}: {line!r}")
            rows.append((fields[0], fields[1], fields[2], plain(fields[3]), float(fields[4])))
    if not rows:
        sys.exit(f"final_correlation: {args.paths} is empty")

    tables = {}
    cache = {}
    for kind, scene, check, end, flow_slack in rows:
        mode, corner = SCENES[scene]
        if (mode, corner) not in cache:
            cache[(mode, corner)] = signoff_slacks(args.signoff, mode, corner)
        key = (check, end)
        if key not in cache[(mode, corner)]:
            sys.exit(f"final_correlation: sign-off has no {CHECKS[check]} slack at {end} in {mode} {corner}")
        signoff_slack = cache[(mode, corner)][key]
        tables.setdefault((kind, scene, check), []).append((signoff_slack, flow_slack, end))

    failed = 0
    worst = 0.0
    for (kind, scene, check), entries in sorted(tables.items()):
        entries.sort()
        mode, corner = SCENES[scene]
        print(f"{kind} {CHECKS[check]} {mode} {corner}: {len(entries)} ends")
        print(f"  {'End':58} {'Sign-off':>9} {'Final':>9} {'Diff':>7}")
        for rank, (signoff_slack, flow_slack, end) in enumerate(entries):
            diff = flow_slack - signoff_slack
            worst = max(worst, abs(diff))
            over = abs(diff) > args.tolerance
            failed += over
            if rank < args.show or over:
                mark = "  over" if over else ""
                print(f"  {end:58} {signoff_slack:+9.3f} {flow_slack:+9.3f} {diff:+7.3f}{mark}")
    total = sum(len(entries) for entries in tables.values())
    print(f"final_correlation: {total} slacks, largest difference {worst:.3f} ns, "
          f"{failed} over {args.tolerance:.3f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
