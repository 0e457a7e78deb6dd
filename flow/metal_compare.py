#!/usr/bin/env python3
"""Clock and timing figures of two whole sign-off runs, side by side.

Reads sign-off's own timing tables (timing/MODE/CORNER/sta.tsv) of a run
before the metal revision and a run after it, and the clock check's logs
of both layouts, and writes one reStructuredText file with:

* each clock tree's insertion (sink arrival) in func and in shift, at each
  corner, min, mean and max over its registers;
* the port-register skew of the clock check, by mode and corner;
* the worst clock-pin slew of each tree's registers;
* the worst setup and hold slack of each pair of trees (launch, capture)
  in every mode and corner;
* sign-off's shift hold at the fast and typical corners of every end whose
  worst hold path starts at a register of the link or ring tree and ends
  at a core register, by group of starting registers.

A register's tree is the clock that reaches it in func (clk, lnk_clk,
ring_clk or rpt_div); SRAM pins are 'sram' (all SRAMs hang on clk), and
ports are 'port'. Sign-off's tables hold one row a timing end, with the
start of its worst path, so a path that is not the worst into its end is
not listed here.

Usage: metal_compare.py --before DIR --after DIR --before-clock LOG
                        --after-clock LOG --out FILE.rst
"""

import argparse
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift", "mbist")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
TREES = ("clk", "lnk_clk", "ring_clk", "rpt_div")

# Groups of the link- and ring-tree registers whose paths into the core
# the run record follows, by a part of the register's name
GROUPS = (
    ("link FIFO wr_gray", "u_link_fifo/wr_gray"),
    ("link FIFO mem", "u_link_fifo/mem"),
    ("link FIFO other", "u_link_fifo/"),
    ("link rx line_num", "u_link_rx/line_num"),
    ("link rx drop counters", "u_link_rx/drop_"),
    ("link rx other", "u_link_rx/"),
    ("ring req_toggle", "u_ring/req_toggle"),
    ("ring request fields", "u_ring/req_"),
    ("ring other", "u_ring/"),
    ("other link or ring register", "/"),
)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_table(path):
    if not path.is_file():
        sys.exit(f"metal_compare: no table {path}")
    sinks, registers, slacks = {}, {}, []
    for line in path.read_text().splitlines():
        words = line.split("\t")
        kind = words[0]
        if kind == "sink":
            sinks[words[2]] = (words[1], float(words[3]))
        elif kind == "register":
            registers[words[1]] = max(float(words[6]), float(words[7])) if len(words) >= 8 else None
        elif kind == "slack":
            if len(words) != 7:
                sys.exit(f"metal_compare: unread slack row in {path}: {line}")
            slacks.append((words[1], words[2], float(words[4]), words[5], words[6]))
    if not sinks or not slacks:
        sys.exit(f"metal_compare: {path} has no sinks or no slacks")
    return sinks, registers, slacks


def read_run(folder):
    run = {}
    for mode in MODES:
        for corner in CORNERS:
            run[mode, corner] = read_table(Path(folder) / "timing" / mode / corner / "sta.tsv")
    return run


def trees_of(run):
    """Tree of every register instance, from the func sinks at the slow corner."""
    sinks = run["func", CORNERS[0]][0]
    trees = {}
    for pin, (clock, _) in sinks.items():
        trees[instance(pin)] = clock
    return trees


def tree(trees, pin, macros):
    name = instance(pin)
    if name in trees:
        return trees[name]
    if "/" not in pin:
        return "port"
    if name in macros:
        return "sram"
    return "other"


def macros_of(run):
    macros = set()
    for (_, _, slacks) in run.values():
        for _, _, _, end, start in slacks:
            for pin in (end, start):
                if "/A_" in pin or "/B_" in pin:
                    macros.add(instance(pin))
    return macros


def fmt(value):
    return "--" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def insertion(run, trees, mode, corner, name):
    values = [latency for pin, (_, latency) in run[mode, corner][0].items() if trees.get(instance(pin)) == name]
    if not values:
        return None
    return min(values), statistics.mean(values), max(values), len(values)


def clock_lines(log, word):
    path = Path(log)
    if not path.is_file():
        sys.exit(f"metal_compare: no clock check log {log}")
    lines = {}
    for line in path.read_text().splitlines():
        if line.startswith(("PASS " + word + " ", "FAIL " + word + " ")):
            key = line.split(":", 1)[0].split()[-1]
            lines[key] = line
    if not lines:
        sys.exit(f"metal_compare: no '{word}' items in {log}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-clock", required=True)
    parser.add_argument("--after-clock", required=True)
    parser.add_argument("--before-name", default="revision 1")
    parser.add_argument("--after-name", default="metal revision")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if Path(args.before_clock).resolve() == Path(args.after_clock).resolve() or \
            Path(args.before_clock).read_bytes() == Path(args.after_clock).read_bytes():
        sys.exit("metal_compare: the two clock check logs are the same")
    before, after = read_run(args.before), read_run(args.after)
    trees_b, trees_a = trees_of(before), trees_of(after)
    if trees_b != trees_a:
        sys.exit("metal_compare: the two runs put registers on different trees")
    trees = trees_a
    macros = macros_of(before) | macros_of(after)
    names = (args.before_name, args.after_name)
    out = []
    out.append(".. Generated by flow/metal_compare.py from sign-off's timing tables and the clock check's logs;")
    out.append(f"   before: {args.before}, after: {args.after}. Do not edit by hand.")
    out.append("")

    # Insertion
    out.append("Insertion")
    out.append("---------")
    out.append("")
    out.append("Clock arrival at the registers of each tree (min, mean and max in ns), from the")
    out.append("clock's own pad in func and from ``clk`` in shift; the registers are grouped by")
    out.append("the clock that reaches them in func.")
    out.append("")
    rows = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            for name in TREES:
                figures = [insertion(run, trees, mode, corner, name) for run in (before, after)]
                if figures[0] is None and figures[1] is None:
                    continue
                cells = []
                for figure in figures:
                    cells.append("--" if figure is None else f"{figure[0]:.3f} / {figure[1]:.3f} / {figure[2]:.3f}")
                change = (figures[1][1] - figures[0][1]) if None not in figures else None
                rows.append((mode, corner, name, figures[1][3] if figures[1] else 0, cells[0], cells[1],
                             "--" if change is None else f"{change:+.3f}"))
    out.append(table(("Mode", "Corner", "Tree", "Regs", names[0], names[1], "Mean change"), rows))
    out.append("")

    # Port-register skew
    out.append("Port-register skew")
    out.append("------------------")
    out.append("")
    out.append("The clock check's items, as each layout's log has them.")
    out.append("")
    skew_b, skew_a = clock_lines(args.before_clock, "port skew"), clock_lines(args.after_clock, "port skew")
    rows = []
    for key in skew_a:
        def figure(line):
            return line.split(": ", 1)[1].split(" over ")[0] if line else "--"
        def where(line):
            text = line.split(" over the ", 1)[1] if line and " over the " in line else ""
            return text.split(" in registers")[0] if text else "--"
        rows.append((key, where(skew_a[key]).replace(" in registers", ""), figure(skew_b.get(key)), figure(skew_a[key])))
    out.append(table(("Scene", "Registers", names[0], names[1]), rows))
    out.append("")

    # Clock slew
    out.append("Clock slew")
    out.append("----------")
    out.append("")
    out.append("Worst slew (ns, rise or fall, late) at the clock pins of each tree's registers.")
    out.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            cells = []
            for run in (before, after):
                registers = run[mode, corner][1]
                worst = {}
                for pin, slew in registers.items():
                    name = trees.get(instance(pin))
                    if name and slew is not None:
                        worst[name] = max(worst.get(name, 0.0), slew)
                cells.append(worst)
            for name in TREES:
                if name in cells[0] or name in cells[1]:
                    rows.append((mode, corner, name, fmt(cells[0].get(name)), fmt(cells[1].get(name))))
    out.append(table(("Mode", "Corner", "Tree", names[0], names[1]), rows))
    out.append("")

    # Clock pairs
    out.append("Clock pairs")
    out.append("-----------")
    out.append("")
    out.append("Worst setup and hold slack (ns) of each pair of launch and capture trees.")
    out.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            worst = [{}, {}]
            for index, run in enumerate((before, after)):
                for side, check, slack, end, start in run[mode, corner][2]:
                    if check not in ("setup", "hold"):
                        continue
                    key = (tree(trees, start, macros), tree(trees, end, macros), check)
                    worst[index][key] = min(worst[index].get(key, slack), slack)
            for key in sorted(set(worst[0]) | set(worst[1])):
                old, new = worst[0].get(key), worst[1].get(key)
                change = f"{new - old:+.3f}" if old is not None and new is not None else "--"
                rows.append((mode, corner, key[0], key[1], key[2], fmt(old), fmt(new), change))
    out.append(table(("Mode", "Corner", "Launch", "Capture", "Check", names[0], names[1], "Change"), rows))
    out.append("")

    # Shift hold between the link and ring trees and the core
    out.append("Shift hold between the link and ring trees and the core")
    out.append("-------------------------------------------------------")
    out.append("")
    out.append("Every end whose worst shift hold path, in either run, starts at a register of the")
    out.append("``lnk_clk`` or ``ring_clk`` tree and ends at a core register (``clk`` tree), and")
    out.append("every end on a link or ring register whose worst path starts at a core register,")
    out.append("by group of the link or ring registers. A slack marked ``*`` is that of an end")
    out.append("whose worst path in that run starts elsewhere, so the path of the table has at")
    out.append("least that much.")
    out.append("")
    summary, details = [], []
    directions = (("tree to core", ("lnk_clk", "ring_clk"), ("clk",)),
                  ("core to tree", ("clk", "sram"), ("lnk_clk", "ring_clk")))
    for corner in ("fast_1p32V_m40C", "typ_1p20V_25C"):
        ends = [{}, {}]
        for index, run in enumerate((before, after)):
            for side, check, slack, end, start in run["shift", corner][2]:
                if check == "hold":
                    ends[index][end] = (slack, start)
        for direction, starts, captures in directions:
            chosen = {}
            for index in (0, 1):
                for end, (slack, start) in ends[index].items():
                    if tree(trees, start, macros) in starts and tree(trees, end, macros) in captures:
                        chosen.setdefault(end, start if direction == "tree to core" else end)
            for label, part in GROUPS:
                members = []
                for end, name in sorted(chosen.items()):
                    first = next(other for _, other in GROUPS if other in name) if any(other in name for _, other in GROUPS) else None
                    if first == part:
                        members.append(end)
                if not members:
                    continue
                cells = []
                for index in (0, 1):
                    values = []
                    for end in members:
                        if end in ends[index]:
                            values.append(ends[index][end][0])
                    cells.append(fmt(min(values)) if values else "--")
                summary.append((corner, direction, label, len(members), cells[0], cells[1]))
                for end in members:
                    row = []
                    for index in (0, 1):
                        if end not in ends[index]:
                            row.append("--")
                            continue
                        slack, start = ends[index][end]
                        fits = tree(trees, start, macros) in starts
                        row.append(fmt(slack) + ("" if fits else " *"))
                    start = (ends[1].get(end) or ends[0].get(end))[1]
                    details.append((corner, direction, label, start, end, row[0], row[1]))
    if not summary:
        sys.exit("metal_compare: no shift hold end between the link or ring trees and the core")
    out.append(table(("Corner", "Direction", "Group", "Ends", f"Worst {names[0]}", f"Worst {names[1]}"), summary))
    out.append("")
    out.append("Each end, with the start of its worst path in the metal revision:")
    out.append("")
    out.append(table(("Corner", "Direction", "Group", "Start", "End", names[0], names[1]), details))
    out.append("")

    # Worst hold of each mode and corner
    out.append("Worst hold")
    out.append("----------")
    out.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            cells = []
            for run in (before, after):
                holds = [(slack, end) for side, check, slack, end, start in run[mode, corner][2] if check == "hold"]
                slack, end = min(holds)
                cells.append((fmt(slack), end))
            rows.append((mode, corner, cells[0][0], cells[1][0], cells[1][1]))
    out.append(table(("Mode", "Corner", names[0], names[1], f"End, {names[1]}"), rows))
    out.append("")
    Path(args.out).write_text("\n".join(out))
    print(f"metal_compare: {args.out}, {len(details)} shift hold rows between the link and ring trees and the core")
    return 0


if __name__ == "__main__":
    sys.exit(main())
