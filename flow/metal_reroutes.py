#!/usr/bin/env python3
"""Nets whose wires differ between two routed DEF files of one design.

The metal revision routes the clock trunk nets again, and the router may
rip up and reroute neighbouring signal nets. This compares the routing of
every regular net in the start layout and the revised one, piece by piece
(each ROUTED or NEW piece of the DEF), and reports the nets whose pieces
differ: the trunk nets of the list, and the other nets, by where their
changed pieces lie. The clock channel is the gap between the two macro
columns, found from the macros' places and the macro LEF sizes; a net is
beside the macros where a changed piece comes within the reach of a macro
outside the channel.

Usage: metal_reroutes.py --before A.def --after B.def --trunks LIST
                         --lef M.lef [--lef ...] --reach UM --out REPORT
"""

import argparse
import re
import sys
from pathlib import Path


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Units, fixed macros (name, master, x, y, orient) and each net's pieces."""
    units = None
    components = []
    nets = {}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if section == "COMPONENTS":
            statement.extend(words)
            if words[-1] == ";":
                text = " ".join(statement)
                statement = []
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match and match.group(2).startswith("RM_"):
                    components.append((match.group(1), match.group(2), int(match.group(3)),
                                       int(match.group(4)), match.group(5)))
        elif section == "NETS":
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                add_net(nets, statement)
                statement = []
    if units is None:
        sys.exit(f"metal_reroutes: no units in {path}")
    if not nets:
        sys.exit(f"metal_reroutes: no nets in {path}")
    return units, components, nets


def add_net(nets, lines):
    name = lines[0].split()[1]
    pieces = []
    current = None
    for line in lines[1:]:
        for part in re.split(r"(?=\+ ROUTED |\bNEW |\+ [A-Z]+ )", line):
            part = part.strip().rstrip(";").strip()
            if not part:
                continue
            if part.startswith("+ ROUTED ") or part.startswith("NEW "):
                current = part.replace("+ ROUTED ", "", 1) if part.startswith("+") else part[4:]
                pieces.append(current)
            elif part.startswith("+ "):
                current = None
            elif current is not None:
                pieces[-1] = pieces[-1] + " " + part
    nets[name] = pieces


def piece_points(piece):
    """The points of a piece in database units, '*' taken from the point before."""
    points = []
    last = None
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
        if x == "*" and last is None:
            continue
        px = last[0] if x == "*" else int(x)
        py = last[1] if y == "*" else int(y)
        last = (px, py)
        points.append(last)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--trunks", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, macros, before = read_def(args.before)
    units_after, macros_after, after = read_def(args.after)
    if units_after != units or sorted(macros_after) != sorted(macros):
        sys.exit("metal_reroutes: the two layouts differ in units or macro places")
    if sorted(before) != sorted(after):
        sys.exit("metal_reroutes: the two layouts have different nets")

    trunks = {}
    for line in Path(args.trunks).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            trunks[words[1].strip("{}")] = words[0]
    if not trunks:
        sys.exit(f"metal_reroutes: no trunk nets in {args.trunks}")
    missing = [name for name in trunks if name not in after]
    if missing:
        sys.exit(f"metal_reroutes: trunk nets not in the layout: {missing[:5]}")

    # Macro boxes in um; the columns by their west edges
    boxes = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f"metal_reroutes: no LEF size of {master}")
        width, height = sizes[master]
        if orient not in ("N", "S", "FN", "FS"):
            width, height = height, width
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    columns = sorted({round(box[0], 3) for box in boxes})
    if len(columns) != 2:
        sys.exit(f"metal_reroutes: the macros stand in {len(columns)} columns, not 2")
    west = [box for box in boxes if round(box[0], 3) == columns[0]]
    east = [box for box in boxes if round(box[0], 3) == columns[1]]
    channel = (max(box[2] for box in west), min(box[1] for box in boxes),
               min(box[0] for box in east), max(box[3] for box in boxes))
    if channel[2] <= channel[0]:
        sys.exit("metal_reroutes: the macro columns overlap")

    def inside(point, box, grow=0.0):
        return box[0] - grow <= point[0] <= box[2] + grow and box[1] - grow <= point[1] <= box[3] + grow

    changed = {}
    for name in after:
        old, new = before[name], after[name]
        if sorted(old) == sorted(new):
            continue
        gone = set(old) - set(new)
        added = set(new) - set(old)
        places = set()
        for piece in gone | added:
            for point in piece_points(piece):
                point = (point[0] / units, point[1] / units)
                if inside(point, channel):
                    places.add("channel")
                elif any(inside(point, box, args.reach) for box in boxes):
                    places.add("beside")
                else:
                    places.add("elsewhere")
        changed[name] = places

    unchanged_trunks = [name for name in trunks if name not in changed]
    signal = {name: places for name, places in changed.items() if name not in trunks}
    lines = []
    lines.append(f"metal_reroutes: {len(changed)} nets rerouted: {len(changed) - len(signal)} of the "
                 f"{len(trunks)} trunk nets and {len(signal)} other nets")
    lines.append(f"metal_reroutes: clock channel x {channel[0]:.2f} to {channel[2]:.2f} um "
                 f"({channel[2] - channel[0]:.2f} um wide), y {channel[1]:.2f} to {channel[3]:.2f} um")
    for place, text in (("channel", "with changed wire in the clock channel"),
                        ("beside", f"with changed wire within {args.reach:g} um of a macro outside the channel"),
                        ("elsewhere", "with changed wire elsewhere only")):
        if place == "elsewhere":
            names = sorted(name for name, places in signal.items() if places == {"elsewhere"})
        else:
            names = sorted(name for name, places in signal.items() if place in places)
        lines.append(f"metal_reroutes: {len(names)} other nets {text}")
        for name in names:
            lines.append(f"  {place} {name}")
    for name in unchanged_trunks:
        lines.append(f"  unchanged trunk net {name}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("metal_reroutes")))
    if unchanged_trunks:
        print(f"metal_reroutes: {len(unchanged_trunks)} trunk nets were not routed again: {unchanged_trunks[:5]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
