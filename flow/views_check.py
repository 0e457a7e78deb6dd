# ============================================================================
# views_check.py    Judge of the hand-off views
# ============================================================================

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--figures", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--lefs", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--verdicts", required=True)
parser.add_argument("--slack-tolerance", type=float, required=True)
parser.add_argument("--arrival-tolerance", type=float, required=True)
parser.add_argument("--timing-logs", required=True)
args = parser.parse_args()

views = Path(args.views)
figures_dir = Path(args.figures)
signoff_dir = Path(args.signoff)
layout_dir = Path(args.layout)
top = args.top
corners = dict(item.split("=") for item in args.corners.split())
modes = dict(item.split("=") for item in args.modes.split())

failures = 0


def check(passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures += 1


def item(name, function):
    """Runs one group of checks; a group that cannot run fails."""
    try:
        function()
    except Exception as error:
        check(False, f"{name}: could not be checked: {type(error).__name__}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bits(name, msb, lsb):
    step = 1 if msb >= lsb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb - step, -step)]


def section_lines(path, number):
    """Lines of a numbered section of a document, up to the next one."""
    lines = Path(path).read_text().splitlines()
    inside = False
    found = []
    for index, line in enumerate(lines):
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if re.match(r"^\d+(\.\d+)* \S", line) and re.match(r"^[=-]{3,}$", underline):
            inside = line.split()[0] == number or line.split()[0].startswith(number + ".")
            continue
        if inside:
            found.append(line)
    return found


# ----------------------------------------------------------------------------
# Specifications and layout
# ----------------------------------------------------------------------------

# Signal pins of the interface specification (pin, direction, side) and its
# supply pads by side, and the pad order of the design specification
spec_pins = {}
spec_supplies = {}
pad_order = {}
rtl_pins = {}
die = None
keepout = None


def read_specifications():
    global die, keepout
    for line in section_lines("doc/interface.rst", "2"):
        match = re.match(r"^([a-z_]+)(\[(\d+):(\d+)\])?\s+(in|out)\s+(west|north|east|south)\s", line)
        if match:
            name, bus, msb, lsb, direction, side = match.groups()
            names = bits(name, int(msb), int(lsb)) if bus else [name]
            for pin in names:
                spec_pins[pin] = ("input" if direction == "in" else "output", side)
            continue
        match = re.match(r"^(west|north|east|south)\s+(\S.*\S)\s+(\d+)\s*$", line)
        if match:
            side, pads, count = match.groups()
            for entry in pads.split(","):
                parts = entry.split()
                number, kind = (int(parts[0]), parts[1]) if len(parts) == 2 else (1, parts[0])
                spec_supplies[(side, kind)] = spec_supplies.get((side, kind), 0) + number
    check(len(spec_pins) == 53 and sum(spec_supplies.values()) == 20,
          f"interface specification: {len(spec_pins)} signal pins and "
          f"{sum(spec_supplies.values())} supply pads in section 2")

    # Pad order table: a row starts with the side, later lines go on with it
    side = None
    for line in section_lines("doc/spec.rst", "7.4"):
        match = re.match(r"^(west|north|east|south)\s+(\d+)\s+(\S.*)$", line)
        if match:
            side = match.group(1)
            pad_order[side] = match.group(3)
        elif side and re.match(r"^\s{6,}\S", line):
            pad_order[side] += " " + line.strip()
        else:
            side = None
    for side, text in pad_order.items():
        names = []
        for entry in (entry.strip() for entry in text.split(",")):
            match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", entry)
            names += bits(match.group(1), int(match.group(2)), int(match.group(3))) if match else [entry]
        pad_order[side] = names
    check(sum(len(names) for names in pad_order.values()) == 73,
          f"design specification: pad order of {sum(len(names) for names in pad_order.values())} pads in section 7.4")

    # Ports of the RTL top
    text = Path(f"rtl/{top}.sv").read_text()
    header = re.search(r"module\s+" + top + r"\s*#\s*\(.*?\)\s*\((.*?)\);", text, re.S).group(1)
    for match in re.finditer(r"(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        direction, bus, msb, lsb, name = match.groups()
        for pin in (bits(name, int(msb), int(lsb)) if bus else [name]):
            rtl_pins[pin] = direction
    check(rtl_pins == {pin: value[0] for pin, value in spec_pins.items()},
          f"RTL top: {len(rtl_pins)} ports, as the interface specification lists them")

    words = {line.split()[0]: [float(value) for value in line.split()[1:]]
             for line in (layout_dir / "final.geometry").read_text().splitlines() if line.strip()}
    die = words["die"]
    keepout = words["keepout"]


item("specifications", read_specifications)

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

report = {}
signoff_files = {}


def check_signoff():
    global report
    report = json.loads((signoff_dir / "report.json").read_text())
    verdict = report.get("verdict")
    check(verdict in args.verdicts.split(),
          f"sign-off run: verdict {verdict}, accepted {args.verdicts}")
    config = tomllib.loads(Path(args.config).read_text())
    signoff_files.update(config["files"])
    judged = report.get("inputs", {})

    # A configuration's paths may name entries of its [vars], which the
    # report gives expanded
    names = config.get("vars", {})
    for key, path in (("odb", layout_dir / "final.odb"), ("gds", views / f"{top}.gds")):
        name = re.sub(r"\$(\w+)", lambda match: str(names.get(match.group(1), match.group(0))), signoff_files[key])
        same = name in judged and judged[name] == sha256(path)
        check(same, f"sign-off run: judged {name}, the same file as {path}")


item("sign-off run", check_signoff)
figures = report.get("figures", {})

# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

pads = []


def check_pads():
    with open(views / "pads.csv") as file:
        rows = list(csv.DictReader(file))
    header = "side,order,pad,cell,net,type,bond_x_um,bond_y_um,x_um,y_um,orient".split(",")
    check(rows and list(rows[0].keys()) == header, "pad list: header")
    pads.extend(rows)
    check(len(rows) == 73, f"pad list: {len(rows)} pads")

    faults = []
    for side in ("west", "north", "east", "south"):
        listed = [row for row in rows if row["side"] == side]
        orders = [int(row["order"]) for row in listed]
        if orders != list(range(1, len(listed) + 1)):
            faults.append(f"{side} order {orders[:5]}...")
        if [row["net"] for row in listed] != pad_order.get(side):
            faults.append(f"{side} nets differ from the design specification")
    check(not faults, f"pad list: every side in the order of the design specification {faults}")

    signals = [row for row in rows if row["type"] == "signal"]
    wrong = []
    for row in signals:
        direction, side = spec_pins.get(row["net"], (None, None))
        cell = {"input": "sg13g2_IOPadIn", "output": "sg13g2_IOPadOut16mA"}.get(direction)
        if side != row["side"] or cell != row["cell"]:
            wrong.append(row["net"])
    listed = sorted(row["net"] for row in signals)
    check(listed == sorted(spec_pins) and not wrong,
          f"pad list: {len(signals)} signal pads, each once, on its side and with its pad cell {wrong}")

    supplies = {}
    types = {"VDD": "core supply", "VSS": "core supply", "IOVDD": "pad ring supply", "IOVSS": "pad ring supply"}
    mistyped = [row["pad"] for row in rows if row["type"] != "signal" and types.get(row["net"]) != row["type"]]
    for row in rows:
        if row["type"] != "signal":
            supplies[(row["side"], row["net"])] = supplies.get((row["side"], row["net"]), 0) + 1
    check(supplies == spec_supplies and not mistyped,
          f"pad list: {sum(supplies.values())} supply pads by side and supply as specified, "
          f"typed core or pad ring supply {mistyped}")

    outward = {"west": lambda b, p: b[0] < p[0], "east": lambda b, p: b[0] > p[0],
               "south": lambda b, p: b[1] < p[1], "north": lambda b, p: b[1] > p[1]}
    misplaced = []
    for row in rows:
        bond = (float(row["bond_x_um"]), float(row["bond_y_um"]))
        cell = (float(row["x_um"]), float(row["y_um"]))
        inside = die[0] < bond[0] < die[2] and die[1] < bond[1] < die[3]
        if not inside or not outward[row["side"]](bond, cell):
            misplaced.append(row["pad"])
    check(not misplaced, f"pad list: bond pads on the die and outward of their pad cells {misplaced}")


item("pad list", check_pads)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

lef_supplies = {}


def check_abstract():
    text = (views / f"{top}.lef").read_text()
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    width, height = float(size.group(1)), float(size.group(2))
    check(abs(width - (die[2] - die[0])) < 0.001 and abs(height - (die[3] - die[1])) < 0.001,
          f"abstract: {width} by {height} um, the die")

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        rects = [(layer, tuple(float(value) for value in rect.split()))
                 for layer, block in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body)
                 for rect in re.findall(r"RECT\s+([^;]*);", block)]
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", rects)

    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    lef_supplies.update({name: pin[1] for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")})
    check(sorted(signals) == sorted(spec_pins), f"abstract: {len(signals)} signal pins, those of the specification")
    wrong = [name for name, pin in signals.items() if pin[0].lower() != spec_pins.get(name, ("",))[0]]
    check(not wrong, f"abstract: pin directions as specified {wrong}")
    check(lef_supplies == {"VDD": "POWER", "VSS": "GROUND", "IOVDD": "POWER", "IOVSS": "GROUND"},
          f"abstract: supply pins {lef_supplies}")

    # Each pad's bond pad holds one pin shape of its net on TopMetal2
    centres = {}
    shapes = 0
    for name, (direction, use, rects) in pins.items():
        for layer, (x0, y0, x1, y1) in rects:
            shapes += 1
            centres.setdefault(name, []).append((layer, round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)))
    unmatched = [row["pad"] for row in pads
                 if ("TopMetal2", round(float(row["bond_x_um"]), 3), round(float(row["bond_y_um"]), 3))
                 not in centres.get(row["net"], [])]
    check(pads and not unmatched and shapes == len(pads),
          f"abstract: {shapes} pin shapes, one on TopMetal2 on each bond pad of the pad list {unmatched}")

    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    blocked = {}
    for layer, block in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", obs.group(1) if obs else ""):
        blocked.setdefault(layer, []).extend(tuple(float(value) for value in rect.split())
                                             for rect in re.findall(r"RECT\s+([^;]*);", block))
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    box = tuple(keepout)
    missing = [layer for layer in layers
               if not any(all(abs(a - b) < 0.001 for a, b in zip(rect, box)) for rect in blocked.get(layer, []))]
    check(not missing, f"abstract: keep-out {box} blocked on its own on Metal1 to TopMetal2 {missing}")
    open_die = [layer for layer in layers[:-1]
                if not any(rect[0] <= die[0] and rect[1] <= die[1] and rect[2] >= die[2] and rect[3] >= die[3]
                           for rect in blocked.get(layer, []))]
    check(not open_die, f"abstract: Metal1 to TopMetal1 blocked over the whole die {open_die}")


item("abstract", check_abstract)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

lef_masters = {}


def read_lefs():
    for path in args.lefs.split():
        text = Path(path).read_text()
        for match in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            name, body = match.groups()
            kind = re.search(r"CLASS\s+([^;]+);", body)
            supplies = {}
            for pin, pin_body in re.findall(r"\n\s*PIN\s+(\S+)\s(.*?)\n\s*END\s+\1(?=\s)", body, re.S):
                use = re.search(r"USE\s+(POWER|GROUND)\s*;", pin_body)
                if use:
                    supplies[pin] = use.group(1)
            lef_masters[name] = (kind.group(1).strip() if kind else "", supplies)


def read_netlist(path):
    """Ports, declarations, and each instance's master and connections."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    module = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    ports = [port.strip() for port in module.group(1).split(",")]
    directions = {}
    instances = {}
    assigns = []
    for statement in module.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            direction, bus, msb, lsb, name = match.groups()
            for pin in (bits(name, int(msb), int(lsb)) if bus else [name]):
                directions[pin] = direction
        elif word == "wire":
            continue
        elif word == "assign":
            assigns.append(" ".join(statement.split()))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            master, name, body = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+|\\\S+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                connections[pin.lstrip("\\")] = " ".join(net.split())
            instances[name.strip()] = (master, connections)
    return ports, directions, instances, sorted(assigns)


def physical_only(master):
    kind = lef_masters.get(master, ("", {}))[0]
    return kind in ("CORE SPACER", "PAD SPACER", "COVER")


def signal_pins(instances):
    """Instances with logic and their signal connections."""
    return {name: (master, {pin: net for pin, net in connections.items()
                            if pin not in lef_masters.get(master, ("", {}))[1]})
            for name, (master, connections) in instances.items() if not physical_only(master)}


def check_netlists():
    read_lefs()
    check(len(lef_masters) > 0, f"netlists: {len(lef_masters)} masters read from the kit's views")

    ports, directions, plain, plain_assigns = read_netlist(views / f"{top}.v")
    spec_directions = {pin: value[0] for pin, value in spec_pins.items()}
    check(directions == spec_directions,
          f"netlist: {len(directions)} ports with the directions of the specification")
    powered = [name for name, (master, connections) in plain.items()
               if set(connections) & set(lef_masters.get(master, ("", {}))[1])]
    check(not powered and not set(directions) & set(lef_supplies),
          f"netlist: no supply port and no supply pin connected ({len(powered)} cells with one)")
    leftover = sorted({master for master, connections in plain.values() if physical_only(master)})
    check(not leftover, f"netlist: no cell without logic {leftover}")
    unknown = sorted({master for master, connections in plain.values() if master not in lef_masters})
    check(not unknown, f"netlist: every cell a master of the kit {unknown[:5]}")

    ports, pg_directions, powered_cells, pg_assigns = read_netlist(views / f"{top}_pg.v")
    want = dict(spec_directions, **{name: "inout" for name in lef_supplies})
    check(pg_directions == want,
          f"netlist with supply pins: {len(pg_directions)} ports, the signal pins and "
          f"{sorted(name for name in pg_directions if name in lef_supplies)} as supplies")
    # Cells of the core and macros are on the core supply, and every pad
    # cell's supply pin is on the supply of its own name
    unpowered = []
    for name, (master, connections) in powered_cells.items():
        kind, supplies = lef_masters.get(master, ("", {}))
        for pin, use in supplies.items():
            if kind.startswith("PAD"):
                want = pin.upper()
            else:
                want = "VDD" if use == "POWER" else "VSS"
            if connections.get(pin, "") != want:
                unpowered.append(f"{name}/{pin}")
    check(not unpowered,
          f"netlist with supply pins: every supply pin of {len(powered_cells)} cells on its supply "
          f"({len(unpowered)} not, such as {unpowered[:3]})")

    same = signal_pins(plain) == signal_pins(powered_cells) and plain_assigns == pg_assigns
    check(same, f"netlists: the two hold the same {len(signal_pins(plain))} cells with logic, alike connected")

    # Sign-off writes both netlists of the layout it judged. Its netlist
    # without supply pins leaves out the supply pads, which have no signal
    # pin, so cells without a signal connection are not compared.
    def connected(instances):
        return {name: cell for name, cell in signal_pins(instances).items() if cell[1]}

    for view, reference in ((plain, "final.v"), (powered_cells, "final.pg.v")):
        signed = connected(read_netlist(signoff_dir / "layout" / reference)[2])
        check(connected(view) == signed,
              f"netlists: {len(signed)} cells with logic and their connections as in sign-off's {reference}")

    # Scan flops of the netlist, for the scan chain list
    pattern = re.search(r"set\s+scan_cell_pattern\s+(\S+)", Path("flow/settings/scan.tcl").read_text()).group(1)
    scan_cells.extend(name for name, (master, connections) in plain.items()
                      if re.fullmatch(pattern.replace("*", ".*"), master))


scan_cells = []
item("netlists", check_netlists)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def check_scan():
    settings = Path("flow/settings/scan.tcl").read_text()
    count = int(re.search(r"set\s+scan_chain_count\s+(\d+)", settings).group(1))
    with open(views / "scan_chains.csv") as file:
        chains = list(csv.DictReader(file))
    with open(views / "scan_order.csv") as file:
        order = list(csv.DictReader(file))
    pins = [(row["scan_in"], row["scan_out"]) for row in chains]
    check(len(chains) == count and pins == [(f"lnk_dark[{k}]", f"rpt_data[{k}]") for k in range(count)],
          f"scan chains: {len(chains)}, chain k from lnk_dark[k] to rpt_data[k]")
    lengths = [int(row["length"]) for row in chains]
    total = sum(lengths)
    check(total == len(scan_cells) > 0,
          f"scan chains: {total} flops in all, the {len(scan_cells)} scan flops of the netlist")
    mean = total / max(len(lengths), 1)
    check(lengths and max(lengths) <= 1.02 * mean and min(lengths) >= 0.98 * mean,
          f"scan chains: lengths {min(lengths)} to {max(lengths)}, within 2% of the mean")
    listed = {}
    for row in order:
        key = (int(row["chain"]), row["kind"])
        listed[key] = listed.get(key, 0) + 1
    agree = all(listed.get((int(row["chain"]), "flop"), 0) == int(row["length"]) and
                listed.get((int(row["chain"]), "lockup"), 0) == int(row["lockups"]) for row in chains)
    cells = [row["cell"] for row in order if row["kind"] == "flop"]
    check(agree and sorted(cells) == sorted(name.lstrip("\\") for name in scan_cells),
          "scan chains: the cell order holds each chain's flops and lockup latches, every scan flop once")


item("scan chains", check_scan)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------


def check_parasitics():
    for corner, name in corners.items():
        path = views / f"{top}_{corner}.spef"
        signed = signoff_dir / "parasitics" / f"{name}.spef"
        check(sha256(path) == sha256(signed), f"parasitics {corner}: sign-off's extraction {signed.name}")

        # Total wire capacitance in the file's own unit, against the figure
        unit = None
        total = 0.0
        nets = 0
        with open(path) as file:
            for line in file:
                if line.startswith("*C_UNIT"):
                    value, scale = line.split()[1:3]
                    unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
                elif line.startswith("*D_NET"):
                    total += float(line.split()[2])
                    nets += 1
        total_pf = total * (unit or math.nan)
        figure = figures.get(f"wire_capacitance_{name}_pf", math.nan)
        check(abs(total_pf - figure) <= 1e-3 * figure,
              f"parasitics {corner}: {nets} nets, {total_pf:.2f} pF, sign-off's figure {figure:.2f} pF")


item("parasitics", check_parasitics)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------


def check_constraints():
    # Every copy under the views' constraints folder must equal the committed
    # file at the same path, and every mode's own file must be among them
    copied = sorted((views / "constraints").rglob("*.sdc"))
    differ = [str(path.relative_to(views)) for path in copied
              if not path.relative_to(views).exists()
              or path.read_bytes() != path.relative_to(views).read_bytes()]
    missing = [sdc for sdc in modes.values() if not (views / sdc).exists()]
    check(copied and not differ and not missing,
          f"constraints: {len(copied)} files as committed, differing {differ}, modes missing {missing}")
    note = (views / "constraints" / "clocks.rst").read_text()
    missing = [mode for mode in modes if not re.search(rf"^{mode}\s+\S+\s+\d", note, re.M)]
    check(not missing, f"constraints: clock note lists every mode {missing}")


item("constraints", check_constraints)

# ----------------------------------------------------------------------------
# Timing read back
# ----------------------------------------------------------------------------


def read_figures(path):
    values = {}
    complete = False
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "complete":
            complete = True
        elif words[0] == "derate":
            values.setdefault("derate", []).append(words[1])
        elif words[0].startswith("arrival_") or words[0] in ("pin", "voltage_map"):
            values.setdefault(words[0], {})[words[1]] = words[2]
        else:
            values[words[0]] = words[1:]
    return values if complete else None


flat_arrivals = {}


def check_timing():
    tolerance = args.slack_tolerance
    for corner, name in corners.items():
        for mode in modes:
            label = f"timing {corner} {mode}"
            values = read_figures(figures_dir / f"timing_{corner}_{mode}.tsv")
            if values is None:
                check(False, f"{label}: the session did not finish")
                continue
            inner = int(values["unannotated_inner"][0])
            partial = int(values["partial"][0])
            check(int(values["linked"][0]) > 0 and inner == 0 and partial == 0,
                  f"{label}: {values['linked'][0]} cells linked, parasitics on every net but those of the ports "
                  f"({values['unannotated'][0]} drivers unannotated, {inner} of them on other nets, "
                  f"{partial} in part)")
            setup, hold = float(values["setup"][0]), float(values["hold"][0])
            signed_setup = figures.get(f"setup_slack_{mode}_{name}_ns", math.nan)
            signed_hold = figures.get(f"hold_slack_{mode}_{name}_ns", math.nan)
            check(abs(setup - signed_setup) <= tolerance and abs(hold - signed_hold) <= tolerance,
                  f"{label}: setup {setup:.3f} ns, hold {hold:.3f} ns, sign-off {signed_setup:.3f} and "
                  f"{signed_hold:.3f} ns, within {tolerance:.3f} ns")
            if mode == "func":
                flat_arrivals[corner] = values

        # The model's own session read the same timing
        log = Path(args.timing_logs) / f"views_timing_{corner}.log"
        match = re.search(rf"views_timing: {corner} setup (\S+) ns, hold (\S+) ns", log.read_text())
        values = flat_arrivals.get(corner)
        same = match and values and abs(float(match.group(1)) - float(values["setup"][0])) <= tolerance \
            and abs(float(match.group(2)) - float(values["hold"][0])) <= tolerance
        check(bool(same), f"timing {corner}: the model's session read the same slack "
                          f"({match.group(1) if match else '?'}, {match.group(2) if match else '?'} ns)")


item("timing", check_timing)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Core and pad ring voltage and temperature of each corner, as the model
# sessions take them
conditions = {}
for match in re.finditer(r"^\s*(\w+)\s+\{([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\w+)\}",
                         Path("flow/views_corners.tcl").read_text(), re.M):
    corner, core, pad, temperature, name = match.groups()
    conditions[corner] = (float(core), float(pad), float(temperature), name)


def check_models():
    tolerance = args.arrival_tolerance
    for corner in corners:
        label = f"model {corner}"
        values = read_figures(figures_dir / f"model_{corner}.tsv")
        if values is None:
            check(False, f"{label}: the session did not finish")
            continue
        check(values.get("library", [""])[0] == f"{top}_{corner}", f"{label}: library {top}_{corner}")
        pins = values.get("pin", {})
        check(sorted(pins) == sorted(spec_pins), f"{label}: {len(pins)} pins, those of the specification")
        wrong = [pin for pin, direction in pins.items() if spec_pins.get(pin, ("",))[0] != direction]
        check(not wrong, f"{label}: pin directions as specified {wrong}")

        core, pad, temperature, name = conditions.get(corner, (math.nan, math.nan, math.nan, ""))
        check(name == corners[corner], f"{label}: sign-off corner {corners[corner]}, the model session's {name}")
        maps = {supply: float(volts) for supply, volts in values.get("voltage_map", {}).items()}
        got = (float(values["nom_voltage"][0]), float(values["nom_temperature"][0]))
        check(got == (core, temperature) and maps.get("VDD") == core and maps.get("IOVDD") == pad,
              f"{label}: {got[0]} V, {got[1]} C, VDD {maps.get('VDD')} V, IOVDD {maps.get('IOVDD')} V")

        derates = values.get("derate", [])
        check(bool(derates), f"{label}: derates of the constraints applied to the model ({'; '.join(derates)})")

        # Arrival at every output against the flat netlist of the same corner
        flat = flat_arrivals.get(corner)
        worst = (0.0, "")
        compared = 0
        missing = []
        for delay in ("max", "min"):
            model = values.get(f"arrival_{delay}", {})
            reference = (flat or {}).get(f"arrival_{delay}", {})
            for port, arrival in reference.items():
                if port not in model:
                    missing.append(port)
                    continue
                compared += 1
                difference = abs(float(model[port]) - float(arrival))
                if difference > worst[0]:
                    worst = (difference, f"{port} {delay}")
        check(flat is not None and compared > 0 and not missing and worst[0] <= tolerance,
              f"{label}: {compared} output arrivals within {tolerance:.3f} ns of the flat netlist, "
              f"worst {worst[0]:.3f} ns ({worst[1]}) {sorted(set(missing))}")


item("models", check_models)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Layers of the kit's layer map
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
SEAL_RING = (39, 0)
FILL_DATATYPE = 22
PIN_TEXT = (134, 25)


def check_gds():
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(views / f"{top}.gds"))
    tops = layout.top_cells()
    check([cell.name for cell in tops] == [top], f"gds: top cell {[cell.name for cell in tops]}")
    chip = tops[0]
    box = chip.dbbox()
    check(abs(box.left - die[0]) < 0.001 and abs(box.bottom - die[1]) < 0.001 and
          abs(box.right - die[2]) < 0.001 and abs(box.top - die[3]) < 0.001, f"gds: extent {box}, the die")

    seal = db.Region(chip.begin_shapes_rec(layout.layer(*SEAL_RING)))
    seal.merge()
    ring = seal.bbox().to_dtype(layout.dbu)
    margins = [ring.left - die[0], ring.bottom - die[1], die[2] - ring.right, die[3] - ring.top]
    check(not seal.is_empty() and seal.holes().count() == 1 and all(0 <= margin < 100 for margin in margins),
          f"gds: seal ring around the die, {ring}")

    unfilled = []
    for name, number in METALS.items():
        iterator = chip.begin_shapes_rec(layout.layer(number, FILL_DATATYPE))
        if iterator.at_end():
            unfilled.append(name)
    check(not unfilled, f"gds: density fill on every metal {unfilled}")

    labels = {}
    for shape in chip.shapes(layout.layer(*PIN_TEXT)).each(db.Shapes.STexts):
        text = shape.text
        labels.setdefault(text.string, []).append((round(text.x * layout.dbu, 3), round(text.y * layout.dbu, 3)))
    unlabelled = [row["pad"] for row in pads
                  if (round(float(row["bond_x_um"]), 3), round(float(row["bond_y_um"]), 3))
                  not in labels.get(row["net"], [])]
    count = sum(len(points) for points in labels.values())
    check(pads and not unlabelled and count == len(pads),
          f"gds: {count} pin labels, each net's on its bond pads {unlabelled}")

    region = db.Box(*(int(round(value / layout.dbu)) for value in keepout))
    inner = region.enlarged(db.Vector(-1, -1))
    crossed = []
    for name, number in METALS.items():
        for datatype in (0, FILL_DATATYPE):
            shapes = db.Region(chip.begin_shapes_rec_overlapping(layout.layer(number, datatype), inner))
            if not (shapes & db.Region(inner)).is_empty():
                crossed.append(f"{name}/{datatype}")
    check(not crossed, f"gds: no metal or fill inside the keep-out {crossed}")


item("gds", check_gds)

print(f"views_check: {failures} failed")
sys.exit(1 if failures else 0)
