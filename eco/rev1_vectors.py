#!/usr/bin/env python3
# ============================================================================
# rev1_vectors.py    Release 1.0 runs within the vectors of revision 1
# ============================================================================

"""Checks that every run of the release vectors stands unchanged at the
start of the same run of revision 1, which may only add words before its
END and records after the release's. Reads of ID may differ in the
revision field (bits 7:3) and reads of CTRL in the split bit (6)."""

import argparse
import sys
from pathlib import Path

OP_READ = 0x04
OP_END = 0x00
ID, CTRL = 0x00, 0x01
ALLOWED = {ID: 0x00F8, CTRL: 0x0040}


def words(path):
    if not path.exists():
        return None
    return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def allowed(release, revision):
    """A read of ID or CTRL whose expected value differs in the field of the revision alone."""
    if release >> 56 != OP_READ or revision >> 56 != OP_READ:
        return False
    address = release >> 46 & 0xFF
    value_bits = 0xFFFF << 14
    if address not in ALLOWED or (release ^ revision) & ~value_bits:
        return False
    return not ((release ^ revision) >> 14 & 0xFFFF) & ~ALLOWED[address]


def compare(name, release, revision):
    """Problems of one run, and the counts of its table row."""
    problems = []
    counts = {}
    for kind in ("script", "patch", "expect"):
        old = words(release / f"{name}.{kind}.hex")
        new = words(revision / f"{name}.{kind}.hex")
        if new is None:
            problems.append(f"{name}.{kind}.hex is missing from revision 1")
            continue
        if not old or new[-1] != old[-1] or len(new) < len(old):
            problems.append(f"{name}.{kind}.hex does not end as the release's, or is shorter")
            continue
        changed = 0
        for index, (before, after) in enumerate(zip(old[:-1], new)):
            if before == after:
                continue
            if kind == "script" and allowed(before, after):
                changed += 1
                continue
            problems.append(f"{name}.{kind}.hex word {index}: {before:x} in the release, {after:x} in revision 1")
            break
        counts[kind] = (len(old) - 1, len(new) - len(old), changed)
    return problems, counts


def main(argv=None):
    parser = argparse.ArgumentParser(description="release runs within the vectors of revision 1")
    parser.add_argument("release", type=Path, help="vectors of the release, tests/cases")
    parser.add_argument("revision", type=Path, help="vectors of revision 1")
    args = parser.parse_args(argv)
    names = sorted(path.name[:-len(".script.hex")] for path in args.release.glob("*.script.hex"))
    if not names:
        sys.exit(f"rev1_vectors: no runs in {args.release}")

    failed = False
    print(f"{'run':15s} {'words':>7s} {'added':>6s} {'reads':>6s} {'patches':>8s} {'added':>6s}"
          f" {'records':>8s} {'added':>6s}")
    for name in names:
        problems, counts = compare(name, args.release, args.revision)
        for problem in problems:
            print(f"rev1_vectors: FAIL {problem}")
        failed = failed or bool(problems)
        if len(counts) == 3:
            script, patch, expect = counts["script"], counts["patch"], counts["expect"]
            print(f"{name:15s} {script[0]:7d} {script[1]:6d} {script[2]:6d} {patch[0]:8d} {patch[1]:6d}"
                  f" {expect[0]:8d} {expect[1]:6d}")
    if failed:
        return 1
    print(f"rev1_vectors: every one of {len(names)} release runs stands unchanged in revision 1, bar its reads"
          f" of ID and CTRL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
