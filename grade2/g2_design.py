#!/usr/bin/env python3
# ============================================================================
# g2_design.py    Generates the design description of speed grade 2
# ============================================================================

"""Generates build/g2/design.json from revision 1's description. Every path
of revision 1's copy is moved into the grade's copy, the clocks take the
grade's periods, and each bench run takes the grade's vectors of the same
name under the prefix g2/, with its other plusargs as revision 1 has them."""

import argparse
import json
import re
import sys
from pathlib import Path

PREFIX = "g2/"


def main(argv=None):
    parser = argparse.ArgumentParser(description="design description of speed grade 2")
    parser.add_argument("revision", type=Path, help="revision 1's design description")
    parser.add_argument("copy", type=Path, help="root of the grade's copy, relative to the project's root")
    parser.add_argument("out", type=Path, help="design description to write")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS", help="a clock's period")
    parser.add_argument("--sdc", action="append", default=[], help="the grade's functional constraints")
    args = parser.parse_args(argv)
    periods = {port: float(ns) for port, ns in (entry.split("=") for entry in args.period)}
    design = json.loads(args.revision.read_text())
    source = Path(design["model"]).parents[1]

    moved = []

    def move(path):
        relative = Path(path).relative_to(source)
        moved.append(args.copy / relative)
        return str(args.copy / relative)

    design["files"] = [move(path) for path in design["files"]]
    design["inc"] = [move(path) for path in design.get("inc") or []]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [move(path) for path in design["bench"].get(key) or []]
    design["model"] = move(design["model"])

    # Clocks
    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(ports) != sorted(periods):
        sys.exit(f"g2_design: clocks {ports} are not those given, {list(periods)}")
    for clock in design["clocks"]:
        clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]

    # The grade's own constraints
    if args.sdc:
        missing_sdc = [path for path in args.sdc if not Path(path).exists()]
        if missing_sdc:
            sys.exit(f"g2_design: no constraints {missing_sdc[0]}")
        design["flow"]["sdc"] = args.sdc

    # Bench runs
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        found = re.match(r"\+test=(\S+)", plusargs)
        if not found:
            sys.exit(f"g2_design: run '{plusargs}' names no test")
        name = PREFIX + found[1]
        runs.append(f"+test={name}{plusargs[found.end():]}")
        for kind in ("script", "patch", "expect"):
            moved.append(args.copy / "tests" / "cases" / f"{name}.{kind}.hex")
    design["bench"]["plusargs"] = runs

    missing = [str(path) for path in moved if not path.exists()]
    if missing:
        sys.exit(f"g2_design: {len(missing)} paths are not in the copy, first {missing[0]}")
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
