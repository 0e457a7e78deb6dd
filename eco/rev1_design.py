#!/usr/bin/env python3
# ============================================================================
# rev1_design.py    Generates the design description of revision 1
# ============================================================================

"""Generates build/rev1/design.json from the design.json of the patched
copy. Every path of the design, of its bench and of its model is moved into
the copy; the specification and the constraints stay the project's own."""

import argparse
import json
import sys
from pathlib import Path


def main(argv=None):
    parser = argparse.ArgumentParser(description="design description of a patched copy")
    parser.add_argument("copy", help="root of the patched copy, relative to the project's root")
    parser.add_argument("out", help="design description to write")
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

    missing = [str(path) for path in moved if not path.exists()]
    if missing:
        sys.exit(f"rev1_design: {len(missing)} paths are not in the copy, first {missing[0]}")
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
