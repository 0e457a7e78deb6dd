#!/usr/bin/env python3
# ============================================================================
# rev1_design.py    Design description of a patched copy
# ============================================================================

"""Generates the design description of a patched copy (build/rev1 and
build/rev2) from the copy's design.json. Every path of the design, of its
bench and of its model is moved into the copy; the specification and the
constraints stay the project's own, and a copy may name its own functional
constraints."""

import argparse
import json
import sys
from pathlib import Path


def main(argv=None):
    parser = argparse.ArgumentParser(description="design description of a patched copy")
    parser.add_argument("copy", help="root of the patched copy, relative to the project's root")
    parser.add_argument("out", help="design description to write")
    parser.add_argument("--sdc", action="append", default=[], help="the copy's own functional constraints")
    args = parser.parse_args(argv)
    copy = Path(args.copy)
    design = json.loads((copy / "design.json").read_text())

    moved = []

    def move(path):
        moved.append(copy / path)
        return str(copy / path)

    design["files"] = [move(path) for path in design["files"]]
    design["inc"] = [move(path) for path in design.get("inc") or []]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [move(path) for path in design["bench"].get(key) or []]
    design["model"] = move(design["model"])
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    missing = [str(path) for path in moved if not path.exists()]
    if missing:
        sys.exit(f"rev1_design: {len(missing)} paths are not in the copy, first {missing[0]}")
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
