#!/usr/bin/env python3
# ============================================================================
# make_case.py    Reset crossing entries on an earlier netlist
# ============================================================================

"""Writes a sign-off configuration that judges an earlier level's layout
with a later level's reset crossing entries. Every [[crossing]] block of the
base whose scheme is reset is replaced by those of the entries file, and the
rest of the base is kept as it stands."""

import argparse
import re
import sys
from pathlib import Path


def blocks(text):
    """Split a configuration into its header and its top-level tables."""
    parts = re.split(r"(?m)^(?=\[)", text)
    return parts[0], parts[1:]


def is_reset_crossing(block):
    return block.startswith("[[crossing]]") and re.search(r'(?m)^scheme\s*=\s*"reset"\s*$', block) is not None


def main(argv=None):
    parser = argparse.ArgumentParser(description="reset crossing entries on an earlier netlist")
    parser.add_argument("--base", type=Path, required=True, help="configuration of the earlier level")
    parser.add_argument("--entries", type=Path, required=True, help="configuration whose reset entries are taken")
    parser.add_argument("--out", type=Path, required=True, help="configuration to write")
    args = parser.parse_args(argv)

    header, base = blocks(args.base.read_text())
    _, later = blocks(args.entries.read_text())
    removed = [block for block in base if is_reset_crossing(block)]
    taken = [block for block in later if is_reset_crossing(block)]
    if not removed or not taken:
        sys.exit(f"make_case: {len(removed)} reset entries in the base and {len(taken)} in the entries file")

    kept = [block for block in base if not is_reset_crossing(block)]
    first = next(i for i, block in enumerate(kept) if block.startswith("[[crossing]]"))
    out = header + "".join(kept[:first]) + "".join(block.rstrip("\n") + "\n\n" for block in taken) \
        + "".join(kept[first:])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(out)
    print(f"make_case: {len(removed)} reset entries of {args.base} replaced by {len(taken)} of {args.entries}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
