#!/usr/bin/env python3
# ============================================================================
# g2_vectors.py    Checks that the release's and revision 1's vectors stand
# ============================================================================

"""Every .hex file of a folder and its subfolders is compared, with a
reference folder or with a list of digests."""

import argparse
import hashlib
import sys
from pathlib import Path


def hex_files(folder):
    return {str(path.relative_to(folder)): path for path in sorted(folder.rglob("*.hex"))}


def words(path):
    return [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def first_difference(expected, found):
    old, new = words(expected), words(found)
    for index, (before, after) in enumerate(zip(old, new)):
        if before != after:
            return f"word {index}: {before} expected, {after} found"
    if len(old) != len(new):
        return f"{len(new)} words, {len(old)} expected"
    return "the heading differs"


def compare(reference, folder):
    expected, found = hex_files(reference), hex_files(folder)
    if not expected:
        return [f"no vectors in {reference}"], 0
    problems = [f"{name} is missing" for name in expected if name not in found]
    problems += [f"{name} is extra" for name in found if name not in expected]
    for name in expected.keys() & found.keys():
        if expected[name].read_bytes() != found[name].read_bytes():
            problems.append(f"{name} {first_difference(expected[name], found[name])}")
    return sorted(problems), len(expected)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def write_digests(listing, folder):
    found = hex_files(folder)
    if not found:
        sys.exit(f"g2_vectors: no vectors in {folder}")
    with open(listing, "w") as out:
        out.write("# SHA-256 of revision 1's vectors, as the generator wrote them before it took periods,\n")
        out.write("# written by grade2/g2_vectors.py digests --write; do not edit\n")
        for name, path in found.items():
            out.write(f"{digest(path)}  {name}\n")
    print(f"g2_vectors: {len(found)} digests written to {listing}")
    return 0


def check_digests(listing, folder):
    expected = dict(reversed(line.split("  ", 1)) for line in Path(listing).read_text().splitlines()
                    if line.strip() and not line.startswith("#"))
    found = hex_files(folder)
    if not expected:
        return [f"no digests in {listing}"], 0
    problems = [f"{name} is missing" for name in expected if name not in found]
    problems += [f"{name} is extra" for name in found if name not in expected]
    problems += [f"{name} has changed" for name in expected.keys() & found.keys() if digest(found[name]) != expected[name]]
    return sorted(problems), len(expected)


def main(argv=None):
    parser = argparse.ArgumentParser(description="generated vectors against a reference")
    parser.add_argument("mode", choices=("compare", "digests"))
    parser.add_argument("reference", type=Path, help="reference folder, or the list of digests")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--write", action="store_true", help="write the list of digests from the folder")
    args = parser.parse_args(argv)
    if args.mode == "digests" and args.write:
        return write_digests(args.reference, args.folder)

    problems, count = (compare if args.mode == "compare" else check_digests)(args.reference, args.folder)
    for problem in problems:
        print(f"g2_vectors: FAIL {problem}")
    if problems:
        return 1
    print(f"g2_vectors: {count} files of {args.folder} stand as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
