#!/usr/bin/env python3
# ============================================================================
# pin_table.py    Pin timing and ring chain tables
# ============================================================================

import argparse
import csv
import hashlib
import json
import math
import os
import sys

FIGURE_HEADER = ["corner", "group", "port", "clock", "period_ns", "figure",
                 "value_ns", "slack_ns", "endpoint", "startpoint"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
CORNER_TITLES = {"slow_1p08V_125C": "Slow", "fast_1p32V_m40C": "Fast"}

# Table rows: group, pins as printed, figures
OUTPUT_ROWS = [
    ("ring_sout", "``ring_sout``"),
    ("ring_dout", "``ring_dout``"),
    ("rpt_sop", "``rpt_sop``"),
    ("rpt_data", "``rpt_data[15:0]``"),
]
INPUT_ROWS = [
    ("ring_sin", "``ring_sin``"),
    ("ring_din", "``ring_din``"),
    ("lnk_lval", "``lnk_lval``"),
    ("lnk_dark", "``lnk_dark[11:0]``"),
    ("lnk_scat", "``lnk_scat[11:0]``"),
]
RING_OUTPUTS = ["ring_sout", "ring_dout"]
RING_INPUTS = ["ring_sin", "ring_din"]

# Sign-off prints slacks to 1 fs; the same timer on the same inputs must
# agree to well under a picosecond
SLACK_TOLERANCE_NS = 0.0005


class TableError(Exception):
    pass


def number(token, where):
    try:
        value = float(token)
    except ValueError:
        raise TableError(f"{where}: '{token}' is not a number")
    if not math.isfinite(value):
        raise TableError(f"{where}: '{token}' is not a finite number")
    return value


def open_file(path):
    if not os.path.isfile(path):
        raise TableError(f"{path}: no such file")
    return open(path, newline="")


# ----------------------------------------------------------------------------
# Measured figures
# ----------------------------------------------------------------------------

def read_figures(path, corner):
    rows = []
    with open_file(path) as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != FIGURE_HEADER:
            raise TableError(f"{path}:1: header is not {' '.join(FIGURE_HEADER)}")
        for line, fields in enumerate(reader, start=2):
            where = f"{path}:{line}"
            if len(fields) != len(FIGURE_HEADER):
                raise TableError(f"{where}: {len(fields)} fields, not {len(FIGURE_HEADER)}")
            row = dict(zip(FIGURE_HEADER, fields))
            if row["corner"] != corner:
                raise TableError(f"{where}: corner {row['corner']}, not {corner}")
            if row["figure"] not in ("early", "late", "setup", "hold"):
                raise TableError(f"{where}: unknown figure '{row['figure']}'")
            for key in ("period_ns", "value_ns", "slack_ns"):
                row[key] = number(row[key], where)
            rows.append(row)
    groups = {group for group, _ in OUTPUT_ROWS + INPUT_ROWS}
    for group in sorted(groups):
        for figure in (("early", "late") if group in dict(OUTPUT_ROWS) else ("setup", "hold")):
            if not any(row["group"] == group and row["figure"] == figure for row in rows):
                raise TableError(f"{path}: no {figure} figure of {group}")
    return rows


# ----------------------------------------------------------------------------
# Sign-off slacks
# ----------------------------------------------------------------------------

def read_signoff_slacks(path):
    slacks = []
    last = None
    with open_file(path) as file:
        for line, text in enumerate(file, start=1):
            fields = text.rstrip("\n").split("\t")
            last = fields
            if fields[0] != "slack":
                continue
            where = f"{path}:{line}"
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise TableError(f"{where}: slack line not understood")
            slacks.append({"side": fields[1], "role": fields[2], "slack": number(fields[4], where),
                           "endpoint": fields[5], "startpoint": fields[6]})
    if last != ["end"]:
        raise TableError(f"{path}: does not end with its end line, so the run was cut short")
    if not slacks:
        raise TableError(f"{path}: no slack lines")
    return slacks


def cross_check(rows, slacks, path):
    side_of = {"late": "max", "setup": "max", "early": "min", "hold": "min"}
    outputs = {group for group, _ in OUTPUT_ROWS}
    for row in rows:
        side = side_of[row["figure"]]
        port = row["port"]
        if row["group"] in outputs:
            listed = [entry["slack"] for entry in slacks
                      if entry["side"] == side and entry["endpoint"] == port]
            if not listed:
                raise TableError(f"{path}: sign-off lists no {side} path of {port}")
            if abs(min(listed) - row["slack_ns"]) > SLACK_TOLERANCE_NS:
                raise TableError(f"{port} {side} slack {row['slack_ns']:.6f} ns differs from sign-off's "
                                 f"{min(listed):.6f} ns ({path})")
            continue

        # Sign-off lists each endpoint's worst path only. An input's worst
        # path must equal that entry where the entry starts at the port, and
        # can be no better than it where another startpoint is worse.
        listed = [entry for entry in slacks if entry["side"] == side and entry["endpoint"] == row["endpoint"]]
        if not listed:
            raise TableError(f"{path}: sign-off lists no {side} path to {row['endpoint']} of {port}")
        worst = min(entry["slack"] for entry in listed)
        from_port = [entry["slack"] for entry in listed if entry["startpoint"] == port]
        if from_port and abs(min(from_port) - row["slack_ns"]) > SLACK_TOLERANCE_NS:
            raise TableError(f"{port} {side} slack {row['slack_ns']:.6f} ns differs from sign-off's "
                             f"{min(from_port):.6f} ns ({path})")
        if worst > row["slack_ns"] + SLACK_TOLERANCE_NS:
            raise TableError(f"{port} {side} slack {row['slack_ns']:.6f} ns lies below sign-off's worst "
                             f"{worst:.6f} ns at {row['endpoint']} ({path})")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_name(signoff_dir, layout_dir):
    report_path = os.path.join(signoff_dir, "report.json")
    with open_file(report_path) as file:
        try:
            report = json.load(file)
        except json.JSONDecodeError as error:
            raise TableError(f"{report_path}: {error}")
    judged = [digest for name, digest in report.get("inputs", {}).items()
              if os.path.basename(name) == "final.odb"]

    # A run that also compares the layout with a frozen one names both
    if len(judged) > 1:
        own = os.path.normpath(os.path.join(layout_dir, "final.odb"))
        judged = [digest for name, digest in report.get("inputs", {}).items()
                  if os.path.normpath(name) == own]
    if len(judged) != 1:
        raise TableError(f"{report_path}: names {len(judged)} final.odb inputs, not one")
    layout = os.path.join(layout_dir, "final.odb")
    if not os.path.isfile(layout):
        raise TableError(f"{layout}: no such file")
    if sha256(layout) != judged[0]:
        raise TableError(f"{layout} is not the layout that the sign-off run in {signoff_dir} judged")
    verdict = report.get("verdict")
    if not verdict:
        raise TableError(f"{report_path}: no verdict")
    return judged[0][:8], verdict


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Figures are rounded outward to 10 ps: late changes, setup and hold up,
# early changes down
def up(value):
    return math.ceil(round(value * 100, 6)) / 100


def down(value):
    return math.floor(round(value * 100, 6)) / 100


def worst(rows, corner, group, figure):
    values = [row["value_ns"] for row in rows[corner] if row["group"] == group and row["figure"] == figure]
    return min(values) if figure == "early" else max(values)


def clock_of(rows, group):
    clocks = {row["clock"] for corner in CORNERS for row in rows[corner] if row["group"] == group}
    if len(clocks) != 1:
        raise TableError(f"{group} is timed against {len(clocks)} clocks")
    return clocks.pop()


def rst_table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    text.append(rule)
    return "\n".join(text)


def banner(name, title):
    return "\n".join([
        ".. " + "=" * 76,
        f".. {name}    {title}",
        ".. " + "=" * 76,
        ".. Generated by flow/pin_table.py (make pin_timing) from the sign-off",
        ".. timing of the final layout. The target rewrites this file: do not",
        ".. edit it by hand.",
        ""])


def pins_text(rows, run, name):
    digest, verdict = run
    outputs = []
    for group, label in OUTPUT_ROWS:
        line = [label, f"``{clock_of(rows, group)}``"]
        for corner in CORNERS:
            line += [f"{down(worst(rows, corner, group, 'early')):.2f}", f"{up(worst(rows, corner, group, 'late')):.2f}"]
        outputs.append(line)
    inputs = []
    for group, label in INPUT_ROWS:
        line = [label, f"``{clock_of(rows, group)}``"]
        for corner in CORNERS:
            line += [f"{up(worst(rows, corner, group, 'setup')):.2f}", f"{up(worst(rows, corner, group, 'hold')):.2f}"]
        inputs.append(line)

    header_out = ["Pins", "Clock"] + [f"{CORNER_TITLES[c]} {f} (ns)" for c in CORNERS for f in ("earliest", "latest")]
    header_in = ["Pins", "Clock"] + [f"{CORNER_TITLES[c]} {f} (ns)" for c in CORNERS for f in ("setup", "hold")]
    return "\n".join([
        banner(name, "Timing at the pins, measured"),
        "The following table gives the earliest and latest change of each output after",
        "the rising edge of its clock at the pins, from the sign-off run of the layout",
        f"whose final database has the SHA-256 digest {digest}... (verdict {verdict}).",
        "",
        rst_table(header_out, outputs),
        "",
        "The following table gives the setup and hold times that each input needs at the",
        "pins against the rising edge of its clock, from the same run.",
        "",
        rst_table(header_in, inputs),
        ""])


def chain_text(rows, run, name):
    digest, verdict = run
    periods = {row["period_ns"] for corner in CORNERS for row in rows[corner] if row["group"] in RING_INPUTS}
    if len(periods) != 1:
        raise TableError(f"ring inputs are timed against {len(periods)} periods")
    period = periods.pop()
    earliest = min(worst(rows, corner, group, "early") for corner in CORNERS for group in RING_OUTPUTS)
    latest = max(worst(rows, corner, group, "late") for corner in CORNERS for group in RING_OUTPUTS)
    setup = max(worst(rows, corner, group, "setup") for corner in CORNERS for group in RING_INPUTS)
    hold = max(worst(rows, corner, group, "hold") for corner in CORNERS for group in RING_INPUTS)
    # Bounds from the figures as printed, so that the table adds up
    earliest, latest, setup, hold = down(earliest), up(latest), up(setup), up(hold)
    skew_limit = round(earliest - hold, 2)
    trace_limit = round(period - setup - latest, 2)
    if skew_limit <= 0 or trace_limit <= 0:
        raise TableError(f"the ring chain does not close: skew bound {skew_limit:.2f} ns, "
                         f"trace bound {trace_limit:.2f} ns")

    body = [
        ["``ring_clk`` skew between adjacent dies", f"{skew_limit:.2f}",
         f"{earliest:.2f} - ({hold:.2f})"],
        ["Trace delay plus skew, sender to receiver", f"{trace_limit:.2f}",
         f"{period:.2f} - {setup:.2f} - {latest:.2f}"],
    ]
    return "\n".join([
        banner(name, "Ring chain bounds, measured"),
        "The following table gives both bounds from the figures of the sign-off run of the",
        f"layout {digest}... (verdict {verdict}), each taken at the worse corner.",
        "",
        rst_table(["Condition", "Limit (ns)", "Figures (ns)"], body),
        ""])


def write(path, text):
    with open(path + ".new", "w") as file:
        file.write(text)
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Tables of the timing at the pins")
    parser.add_argument("--slow", required=True, help="figures of the slow corner")
    parser.add_argument("--fast", required=True, help="figures of the fast corner")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--layout", required=True, help="layout folder with final.odb")
    parser.add_argument("--pins", required=True, help="table of the figures to write")
    parser.add_argument("--chain", required=True, help="table of the ring chain bounds to write")
    args = parser.parse_args()

    rows = {}
    for corner, path in zip(CORNERS, (args.slow, args.fast)):
        rows[corner] = read_figures(path, corner)
        slacks_path = os.path.join(args.signoff, "timing", "func", corner, "sta.tsv")
        cross_check(rows[corner], read_signoff_slacks(slacks_path), slacks_path)
    run = run_name(args.signoff, args.layout)

    write(args.pins, pins_text(rows, run, os.path.basename(args.pins)))
    write(args.chain, chain_text(rows, run, os.path.basename(args.chain)))
    print(f"pin_table: {sum(len(r) for r in rows.values())} figures of layout {run[0]} agree with sign-off; "
          f"wrote {args.pins} and {args.chain}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"pin_table: {error}")
        sys.exit(1)
