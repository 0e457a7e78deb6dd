#!/usr/bin/env python3
# ============================================================================
# power_groups.py    Workload power by group and by unit
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw", "macro": "macro_power_mw", "pad": "pad_power_mw"}
PARTS = ["internal", "switching", "leakage"]

# Groups and totals are printed to 0.01 mW, and must agree with sign-off's
# figures to half of that
TOLERANCE_MW = 0.005

# Units in data-flow order, as the design specification lists them
CORE_UNITS = ["u_clk_rst", "u_link_rx", "u_link_fifo", "u_pair", "u_chan[0]", "u_chan[1]", "u_coinc",
              "u_record", "u_rpt_fifo", "u_rpt_tx", "u_ring", "u_regs", "u_mbist_ctrl"]
CHANNEL_PARTS = ["u_ffc", "u_noise", "u_window", "u_mfilt", "u_cfar", "u_gain", "u_stats",
                 "u_lbuf_even", "u_lbuf_odd"]
CHANNEL_OWN = "channel registers"
CORE_OWN = "u_core registers"
PADS = "pad ring"
UNATTRIBUTED = "physical or unconnected cells"
CORE_CLOCK = "clk"
QUIET_UW = 1.0
BUSY_MACRO_MW = 1.0

# The estimate of the design specification (section 8.1), by the group
# that the measured power of each part falls into
ESTIMATE = [
    ("Macros: statistics, line buffers, gain tables, bitmaps", "44.7 + 2.5 + 0.2 = 47.4", ["macro"]),
    ("Flip-flops' own clock energy", "25.2", ["sequential"]),
    ("Flip-flop clock pins; clock tree and its wires", "5.0; not estimated", ["clock"]),
    ("Data logic", "not estimated", ["combinational"]),
    ("Pads", "not estimated", ["pad"]),
]
ESTIMATE_TOTAL = "77.6 (design value 90)"


class PowerError(Exception):
    pass


def number(token, where):
    try:
        value = float(token)
    except ValueError:
        raise PowerError(f"{where}: '{token}' is not a number")
    if not math.isfinite(value):
        raise PowerError(f"{where}: '{token}' is not a finite number")
    return value


def open_file(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path}: no such file")
    return open(path, newline="")


# ----------------------------------------------------------------------------
# Sign-off files
# ----------------------------------------------------------------------------

def read_instances(path):
    instances = {}
    with open_file(path) as file:
        reader = csv.reader(file, delimiter="\t")
        if next(reader, None) != INSTANCE_HEADER:
            raise PowerError(f"{path}:1: header is not {' '.join(INSTANCE_HEADER)}")
        for line, fields in enumerate(reader, start=2):
            where = f"{path}:{line}"
            if len(fields) != len(INSTANCE_HEADER):
                raise PowerError(f"{where}: {len(fields)} fields, not {len(INSTANCE_HEADER)}")
            name, cell = fields[0], fields[1]
            if name in instances:
                raise PowerError(f"{where}: {name} listed twice")
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise PowerError(f"{where}: parts of {name} do not add up to its total")
            instances[name] = {"cell": cell, "internal": internal * 1e3, "switching": switching * 1e3,
                               "leakage": leakage * 1e3, "total": total * 1e3}
    if not instances:
        raise PowerError(f"{path}: no instances")
    return instances


def read_group_lines(path):
    groups = {}
    clocks = {}
    finished = False
    with open_file(path) as file:
        for line, text in enumerate(file, start=1):
            text = text.rstrip("\n")
            where = f"{path}:{line}"
            if finished:
                raise PowerError(f"{where}: line after SCRIPT FINISHED")
            match = re.fullmatch(r"GROUP (clock|sequential) (\S+)", text)
            if match:
                group, name = match.groups()
                if groups.get(name, group) != group:
                    raise PowerError(f"{where}: {name} is in both groups")
                groups[name] = group
            elif re.fullmatch(r"CLOCK \S+ \S+ \d+", text):
                _, clock, period, registers = text.split()
                clocks[clock] = (number(period, where), int(registers))
            elif text == "SCRIPT FINISHED":
                finished = True
            else:
                raise PowerError(f"{where}: line not understood: {text[:80]}")
    if not finished:
        raise PowerError(f"{path}: no SCRIPT FINISHED line, so the run was cut short")
    return groups, clocks


def read_figures(path):
    with open_file(path) as file:
        try:
            figures = json.load(file).get("figures", {})
        except json.JSONDecodeError as error:
            raise PowerError(f"{path}: {error}")
    wanted = ["power_mw", "workload_ns", "workload_energy_nj"] + list(FIGURES.values())
    for name in wanted:
        if not isinstance(figures.get(name), (int, float)):
            raise PowerError(f"{path}: no figure {name}")
    return figures


# ----------------------------------------------------------------------------
# Cell views and netlist
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open_file(path) as file:
            for line, text in enumerate(file, start=1):
                words = text.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    masters[master] = {"class": None, "pins": {}}
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
                elif master and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif master and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif master and pin and words[0] == "DIRECTION":
                    masters[master]["pins"][pin]["direction"] = words[1]
                elif master and pin and words[0] == "USE":
                    masters[master]["pins"][pin]["use"] = words[1]
                elif master and not pin and words[0] == "CLASS" and masters[master]["class"] is None:
                    masters[master]["class"] = words[1]
    return masters


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, masters):
    with open_file(path) as file:
        text = file.read()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise PowerError(f"{path}: no module")
    cells = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in ("input", "output", "inout", "wire", "assign"):
            if words and words[0] == "assign":
                raise PowerError(f"{path}: assign statements are not followed: {statement[:60]}")
            continue
        master, rest = words[0], statement[len(words[0]):].lstrip()
        if master not in masters:
            raise PowerError(f"{path}: cell {master} has no LEF view")
        match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", rest, re.S)
        if not match:
            raise PowerError(f"{path}: instance of {master} not understood: {rest[:60]}")
        name = plain(match.group(1))
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2)):
            pins[pin] = [plain(token) for token in TOKEN.findall(nets) if "'" not in token]
        cells[name] = {"master": master, "pins": pins}
    if not cells:
        raise PowerError(f"{path}: no instances")
    return cells


# ----------------------------------------------------------------------------
# Groups and units
# ----------------------------------------------------------------------------

def group_of(name, cell, masters, group_lines):
    kind = masters[cell]["class"]
    if kind == "BLOCK":
        return "macro"
    if kind in ("PAD", "COVER"):
        return "pad"
    return group_lines.get(name, "combinational")


def unit_by_name(name, cell, masters):
    if masters[cell]["class"] in ("PAD", "COVER"):
        return PADS
    parts = name.split("/")
    if len(parts) == 1:
        return None
    if parts[0] != "u_core":
        return re.sub(r"_\d+$", "_*", parts[0])
    if len(parts) == 2:
        return CORE_OWN
    if re.fullmatch(r"u_chan\[\d+\]", parts[1]):
        return f"{parts[1]}/{parts[2]}" if len(parts) > 3 else f"{parts[1]}/{CHANNEL_OWN}"
    return parts[1]


# A cell without a module name is split equally over the cells that it
# drives, or over those that drive it where it drives pads alone. Cells
# without a module name on the way pass their share on alike.
def attribute(instances, cells, masters):
    named = {}
    for name, entry in instances.items():
        named[name] = unit_by_name(name, entry["cell"], masters)

    # A bus port of the netlist takes the direction of its LEF bits
    def bus_view(master, pin):
        bits = [view for name, view in masters[master]["pins"].items()
                if re.fullmatch(re.escape(pin) + r"[\[<]\d+[\]>]", name)]
        directions = {view["direction"] for view in bits}
        return bits[0] if len(directions) == 1 else None

    loads = defaultdict(list)
    drivers = defaultdict(list)
    net_users = defaultdict(lambda: ([], []))
    for name, cell in cells.items():
        pins = masters[cell["master"]]["pins"]
        for pin, nets in cell["pins"].items():
            view = pins.get(pin) or bus_view(cell["master"], pin)
            if view is None:
                raise PowerError(f"{name}: pin {pin} is not in the LEF view of {cell['master']}")
            if view["use"] in ("POWER", "GROUND"):
                continue
            for net in nets:
                if view["direction"] in ("OUTPUT", "INOUT"):
                    net_users[net][0].append(name)
                if view["direction"] in ("INPUT", "INOUT", None):
                    net_users[net][1].append(name)
    for net, (out, into) in net_users.items():
        for driver in out:
            loads[driver].extend(load for load in into if load != driver)
        for load in into:
            drivers[load].extend(driver for driver in out if driver != load)

    def walker(neighbours):
        memo = {}

        def share(name):
            if name in memo:
                return memo[name]
            memo[name] = {}
            result = defaultdict(float)
            reached = [other for other in neighbours.get(name, []) if named.get(other) != PADS]
            for other in reached:
                unit = named.get(other)
                part = {unit: 1.0} if unit else share(other)
                for key, value in part.items():
                    result[key] += value / len(reached)
            memo[name] = dict(result)
            return memo[name]

        return share

    sys.setrecursionlimit(max(100000, sys.getrecursionlimit()))
    forward = walker(loads)
    backward = walker(drivers)
    shares = {}
    for name in instances:
        if named[name]:
            shares[name] = {named[name]: 1.0}
            continue
        found = forward(name) if name in cells else {}
        if sum(found.values()) < 1e-9 and name in cells:
            found = backward(name)
        total = sum(found.values())
        shares[name] = {key: value / total for key, value in found.items()} if total > 1e-9 \
            else {UNATTRIBUTED: 1.0}
    return shares, named


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.2f}"


def write_tables(path, run, totals, parts, unit_groups, unit_linked, figures, derived):
    total = sum(totals.values())
    name = os.path.basename(path)

    group_rows = [[group, mw(parts[group]["internal"]), mw(parts[group]["switching"]),
                   mw(parts[group]["leakage"]), mw(totals[group]), f"{100 * totals[group] / total:.1f}"]
                  for group in GROUPS]
    group_rows.append(["all", mw(sum(p["internal"] for p in parts.values())),
                       mw(sum(p["switching"] for p in parts.values())),
                       mw(sum(p["leakage"] for p in parts.values())), mw(total), "100.0"])

    def unit_row(label, keys):
        values = [sum(unit_groups[key][group] for key in keys) for group in GROUPS]
        linked = sum(unit_linked[key] for key in keys)
        return [label] + [mw(value) for value in values] + [mw(sum(values)), mw(linked)]

    known = set()
    unit_rows = []
    for unit in CORE_UNITS:
        keys = [key for key in unit_groups if key == unit or key.startswith(unit + "/")]
        known.update(keys)
        if keys:
            unit_rows.append(unit_row(f"``{unit}``", keys))
    for key in [CORE_OWN] + sorted(key for key in unit_groups if key not in known
                                   and key not in (CORE_OWN, PADS, UNATTRIBUTED)):
        if key in unit_groups:
            known.add(key)
            unit_rows.append(unit_row(key if " " in key else f"``{key}``", [key]))
    for key in (PADS, UNATTRIBUTED):
        if key in unit_groups:
            known.add(key)
            unit_rows.append(unit_row(key, [key]))
    unit_rows.append(unit_row("all", list(unit_groups)))

    channels = sorted({key.split("/")[0] for key in unit_groups if key.startswith("u_chan[")})
    channel_rows = []
    for part in CHANNEL_PARTS + [CHANNEL_OWN]:
        line = [part if " " in part else f"``{part}``"]
        for channel in channels:
            key = f"{channel}/{part}"
            values = unit_groups.get(key, {})
            line += [mw(sum(values.values())), mw(values.get("macro", 0.0))]
        channel_rows.append(line)
    line = ["channel"]
    for channel in channels:
        keys = [key for key in unit_groups if key.startswith(channel + "/")]
        line += [mw(sum(sum(unit_groups[key].values()) for key in keys)),
                 mw(sum(unit_groups[key].get("macro", 0.0) for key in keys))]
    channel_rows.append(line)
    channel_header = ["Part"] + [f"``{channel}`` {column}" for channel in channels for column in ("(mW)", "macro (mW)")]

    estimate_rows = [[part, estimate, ", ".join(groups), mw(sum(totals[group] for group in groups))]
                     for part, estimate, groups in ESTIMATE]
    estimate_rows.append(["Sum", ESTIMATE_TOTAL, "all", mw(total)])

    digest, verdict = run
    text = "\n".join([
        ".. " + "=" * 76,
        f".. {name}    Workload power by group and unit, generated",
        ".. " + "=" * 76,
        ".. Generated by flow/power_groups.py (make power_groups) from the sign-off",
        ".. power report. The target rewrites this file: do not edit it by hand.",
        "",
        f"The tables come from the sign-off power run of the layout {digest}...",
        f"(verdict {verdict}), over a workload window of {figures['workload_ns'] / 1e3:.1f} us "
        f"({figures['workload_energy_nj'] / 1e3:.2f} uJ).",
        f"The following table gives the power of each group. Its sum is {mw(total)} mW,",
        f"against sign-off's {mw(figures['power_mw'])} mW.",
        "",
        rst_table(["Group", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                  group_rows),
        "",
        "The following table gives the power of each unit by group, in mW. The last",
        "column is the part of the unit's total that was attributed through the",
        "netlist, from cells that carry no module name.",
        "",
        rst_table(["Unit", "Clock", "Sequential", "Combinational", "Macro", "Pad", "Total", "Attributed"],
                  unit_rows),
        "",
        "The following table gives each part of the two channels, in mW, with the macro",
        "inside it.",
        "",
        rst_table(channel_header, channel_rows),
        "",
        "The following table sets the estimate of the design specification (section 8.1)",
        "beside the measured groups, in mW.",
        "",
        rst_table(["Part of the estimate", "Estimate", "Measured group", "Measured"], estimate_rows),
        "",
        "The following table gives figures derived from the same report.",
        "",
        rst_table(["Figure", "Value"], derived),
        ""])
    with open(path + ".new", "w") as file:
        file.write(text)
    os.replace(path + ".new", path)


def run_name(path):
    with open_file(path) as file:
        report = json.load(file)
    judged = [digest for name, digest in report.get("inputs", {}).items()
              if os.path.basename(name) == "final.odb"]
    if len(judged) != 1 or not report.get("verdict"):
        raise PowerError(f"{path}: no single final.odb input or no verdict")
    return judged[0][:8], report["verdict"]


def main():
    parser = argparse.ArgumentParser(description="Workload power by group and unit")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF views of every cell used")
    parser.add_argument("--out", required=True, help="tables to write")
    args = parser.parse_args()

    power_dir = os.path.join(args.signoff, "power")
    instances = read_instances(os.path.join(power_dir, "instances.tsv"))
    group_lines, clocks = read_group_lines(os.path.join(power_dir, "clocks.log"))
    if CORE_CLOCK not in clocks:
        raise PowerError(f"{os.path.join(power_dir, 'clocks.log')}: no CLOCK line of {CORE_CLOCK}")
    report = os.path.join(args.signoff, "report.json")
    figures = read_figures(report)
    run = run_name(report)
    masters = read_lefs(args.lef)

    for name, entry in instances.items():
        if entry["cell"] not in masters:
            raise PowerError(f"{name}: cell {entry['cell']} has no LEF view")
    for name in group_lines:
        if name not in instances:
            raise PowerError(f"GROUP line names {name}, which the power report lacks")

    # Groups as sign-off forms them, held to its own figures
    totals = {group: 0.0 for group in GROUPS}
    parts = {group: {part: 0.0 for part in PARTS} for group in GROUPS}
    group = {}
    for name, entry in instances.items():
        group[name] = group_of(name, entry["cell"], masters, group_lines)
        totals[group[name]] += entry["total"]
        for part in PARTS:
            parts[group[name]][part] += entry[part]
    for key in GROUPS:
        if abs(totals[key] - figures[FIGURES[key]]) > TOLERANCE_MW:
            raise PowerError(f"{key} group {totals[key]:.4f} mW differs from sign-off's "
                             f"{FIGURES[key]} {figures[FIGURES[key]]:.4f} mW")
    if abs(sum(totals.values()) - figures["power_mw"]) > TOLERANCE_MW:
        raise PowerError(f"group total {sum(totals.values()):.4f} mW differs from sign-off's "
                         f"power_mw {figures['power_mw']:.4f} mW")

    # Units, with cells of no module name attributed through the netlist.
    # Cells that the netlist leaves out must have no signal pin.
    cells = read_netlist(os.path.join(args.signoff, "layout", "final.v"), masters)
    for name in cells:
        if name not in instances:
            raise PowerError(f"netlist instance {name} is missing from the power report")
    for name, entry in instances.items():
        if name not in cells and any(pin["use"] not in ("POWER", "GROUND")
                                     for pin in masters[entry["cell"]]["pins"].values()):
            raise PowerError(f"{name} ({entry['cell']}) has signal pins but is missing from the netlist")
    shares, named = attribute(instances, cells, masters)

    unit_groups = defaultdict(lambda: {key: 0.0 for key in GROUPS})
    unit_linked = defaultdict(float)
    for name, entry in instances.items():
        for unit, share in shares[name].items():
            unit_groups[unit][group[name]] += share * entry["total"]
            if not named[name]:
                unit_linked[unit] += share * entry["total"]
    unit_total = sum(sum(values.values()) for values in unit_groups.values())
    if abs(unit_total - figures["power_mw"]) > TOLERANCE_MW:
        raise PowerError(f"unit total {unit_total:.4f} mW differs from sign-off's {figures['power_mw']:.4f} mW")

    registers = [entry["total"] for name, entry in instances.items()
                 if group_lines.get(name) == "sequential" and group[name] == "sequential"]
    busy = [entry["total"] for name, entry in instances.items()
            if group[name] == "macro" and entry["total"] > BUSY_MACRO_MW]
    if not registers:
        raise PowerError("no registers in the GROUP lines")
    period = clocks[CORE_CLOCK][0]
    mean = sum(registers) / len(registers)
    derived = [
        ["Registers (flip-flops and latches)", f"{len(registers):,}"],
        ["Mean register power", f"{mean * 1e3:.2f} uW"],
        [f"Mean register energy per ``{CORE_CLOCK}`` cycle", f"{mean * 1e-3 * period * 1e15:.1f} fJ"],
        [f"Registers under {QUIET_UW:.0f} uW", f"{sum(1 for value in registers if value * 1e3 < QUIET_UW):,}"],
        [f"Macros over {BUSY_MACRO_MW:.0f} mW, mean power", f"{len(busy)}, "
         f"{(sum(busy) / len(busy)) if busy else 0.0:.2f} mW"],
        ["Pad switching power", f"{parts['pad']['switching']:.2f} mW"],
        ["All groups but the pads", f"{sum(totals[key] for key in GROUPS if key != 'pad'):.2f} mW"],
    ]

    write_tables(args.out, run, totals, parts, unit_groups, unit_linked, figures, derived)
    linked = sum(entry["total"] for name, entry in instances.items() if not named[name])
    print(f"power_groups: {sum(totals.values()):.2f} mW in {len(instances)} instances agrees with sign-off; "
          f"{linked:.2f} mW attributed through the netlist; wrote {args.out}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PowerError as error:
        print(f"power_groups: {error}")
        sys.exit(1)
