#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Bad layout for the clock check's trunk items
# ============================================================================

# The case is a routed DEF of the flow in which every trunk net of the
# listed clock ports carries the trunk rule but one net of the link clock,
# which loses it. DEF gives a routed wire no width of its own: it takes the
# width of its net's rule, so that net falls back to the default width and
# the others are drawn at the rule's. The net is the longest trunk net of
# the port past its test clock multiplexer, which only a walk through the
# multiplexer finds.

import argparse
import re
import sys
from collections import deque
from pathlib import Path

root = Path(__file__).resolve().parents[3]
NAME = "link_trunk_narrow"


def tcl_setting(text, name):
    match = re.search(rf"^set {name}\s+(?:\{{([^}}]*)\}}|(\S+))", text, re.M)
    if not match:
        return None
    return (match.group(1) if match.group(1) is not None else match.group(2)).split()


def settings(grade):
    # The grade's settings set again what differs from the release's
    files = [root / "flow/settings/cts.tcl"]
    if grade and (root / f"flow/settings/{grade}/cts.tcl").exists():
        files.append(root / f"flow/settings/{grade}/cts.tcl")
    found = {}
    for path in files:
        text = path.read_text()
        for name in ("clock_buffers", "trunk_rule"):
            value = tcl_setting(text, name)
            if value:
                found[name] = value
    check = (root / "signoff/trunk_walk.tcl").read_text()
    for name in ("test_clock_muxes", "mux_clock_inputs", "mux_test_input"):
        found[name] = tcl_setting(check, name)
    missing = [name for name in ("clock_buffers", "trunk_rule", "test_clock_muxes", "mux_clock_inputs",
                                 "mux_test_input") if not found.get(name)]
    if missing:
        sys.exit(f"make_cases: no setting {' '.join(missing)}")
    return found


def gate_settings(path, found):
    # The walk through the clock gates, as a level's own settings name it
    text = Path(path).read_text()
    for name in ("trunk_through_gates", "trunk_gate_masters", "trunk_gate_clock_input", "trunk_dividers"):
        value = tcl_setting(text, name)
        if not value:
            sys.exit(f"make_cases: no setting {name} in {path}")
        found[name] = value
    if found["trunk_through_gates"] != ["1"]:
        sys.exit(f"make_cases: {path} leaves the walk through the gates off")
    labels = found["trunk_dividers"][0::2]
    cells = [plain(name) for name in found["trunk_dividers"][1::2]]
    found["dividers"] = list(zip(labels, cells))


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines(True)
        self.masters = {}
        self.pins = {}
        self.net_of = {}
        self.header = {}
        self.length = {}
        self.rules = set()
        self.special = set()
        self.units = None
        section = None
        net = None
        in_header = False
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS", "NONDEFAULTRULES") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NONDEFAULTRULES" and words[0] == "-":
                self.rules.add(words[1])
            elif section == "COMPONENTS" and words[0] == "-":
                self.masters[plain(words[1])] = words[2]
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-" and net is None:
                    net = words[1]
                    start = index
                    if section == "SPECIALNETS":
                        self.special.add(net)
                    self.pins[net] = []
                    self.length[net] = 0.0
                    in_header = True
                if in_header:
                    header = re.split(r"\+ (?:ROUTED|FIXED|COVER)", line)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
                        if inst != "PIN":
                            self.pins[net].append((plain(inst), pin))
                            self.net_of[(plain(inst), pin)] = net
                    if header != line or line.rstrip().endswith(";"):
                        # First and last line of the net's header
                        self.header[net] = (start, index)
                        in_header = False
                        routing = line[len(header):]
                else:
                    routing = line
                if section == "NETS" and not in_header:
                    self.length[net] += wire_length(routing)
                if line.rstrip().endswith(";"):
                    net = None
        if not self.units or not self.masters or not self.pins:
            sys.exit(f"make_cases: no units, components or nets in {path}")

    def pad_net(self, port):
        if port not in self.pins:
            sys.exit(f"make_cases: no port {port}")
        for inst, pin in self.pins[port]:
            if (inst, "p2c") in self.net_of:
                return self.net_of[(inst, "p2c")]
        sys.exit(f"make_cases: no input pad on {port}")


def wire_length(line):
    if "RECT" in line or "VIRTUAL" in line:
        return 0.0
    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
    length = 0.0
    x, y = None, None
    for point_x, point_y in points:
        next_x = x if point_x == "*" else float(point_x)
        next_y = y if point_y == "*" else float(point_y)
        if x is not None:
            length += abs(next_x - x) + abs(next_y - y)
        x, y = next_x, next_y
    return length


# ----------------------------------------------------------------------------
# Trunk walk, as the clock check walks it
# ----------------------------------------------------------------------------

def is_gate_clock(layout, found, inst, pin):
    return ("trunk_gate_masters" in found and layout.masters.get(inst) in found["trunk_gate_masters"]
            and pin == found["trunk_gate_clock_input"][0])


# The net that a buffer, multiplexer or gate drives from the given input
def passed(layout, found, inst, pin):
    muxes = set(found["test_clock_muxes"])
    if layout.masters.get(inst) in found["clock_buffers"] and pin == "A":
        return layout.net_of.get((inst, "X")), 0
    if inst in muxes and pin in found["mux_clock_inputs"]:
        return layout.net_of.get((inst, "X")), int(pin in found["mux_test_input"])
    if is_gate_clock(layout, found, inst, pin):
        return layout.net_of.get((inst, "GCLK")), 0
    return None, 0


def walk(layout, found, start):
    tests = {start: 0}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        for inst, pin in layout.pins[net]:
            after, test = passed(layout, found, inst, pin)
            count = tests[net] + test
            if after and (after not in tests or count < tests[after]):
                tests[after] = count
                queue.append(after)
    return tests


# Through the gates, a net is trunk where a tree buffer is reached from it
def reaches_buffer(layout, found, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = False
    for inst, pin in layout.pins[net]:
        if layout.masters.get(inst) in found["clock_buffers"] and pin == "A":
            memo[net] = True
            return True
        after, _ = passed(layout, found, inst, pin)
        if after and reaches_buffer(layout, found, after, memo):
            memo[net] = True
            return True
    return False


# A walked net is driven by the pad's p2c or a buffer's or multiplexer's
# X, and every other pin on it is a load
def is_trunk(layout, found, net):
    muxes = set(found["test_clock_muxes"])
    for inst, pin in layout.pins[net]:
        if pin in ("X", "p2c"):
            continue
        if layout.masters.get(inst) in found["clock_buffers"] and pin == "A":
            continue
        if inst in muxes and pin in found["mux_clock_inputs"]:
            continue
        return False
    return True


def trunk_nets(layout, found, ports):
    reach = {}
    seen = {}
    memo = {}
    roots = [(port, layout.pad_net(port)) for port in ports]
    if "dividers" in found:
        for label, cell in found["dividers"]:
            if (cell, "Q") not in layout.net_of:
                sys.exit(f"make_cases: no divider register {cell}")
            roots.append((label, layout.net_of[(cell, "Q")]))
    for port, start in roots:
        nets = walk(layout, found, start)
        if "dividers" in found:
            trunk = [net for net in nets if reaches_buffer(layout, found, net, memo)]
        else:
            trunk = [net for net in nets if is_trunk(layout, found, net)]
        if not trunk:
            sys.exit(f"make_cases: no trunk net from {port}")
        for net in trunk:
            seen.setdefault(net, set()).add(port)
            if net not in reach or nets[net] < reach[net][1]:
                reach[net] = (port, nets[net])
    return {net: way[0] for net, way in reach.items()}, seen


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--port", default="lnk_clk")
    parser.add_argument("--grade", default="")
    parser.add_argument("--gate-settings", default="")
    args = parser.parse_args()

    found = settings(args.grade)
    if args.gate_settings:
        gate_settings(args.gate_settings, found)
    rule = found["trunk_rule"][0]
    ports = args.ports.split()
    if args.port not in ports:
        sys.exit(f"make_cases: {args.port} is not among {args.ports}")
    layout = Layout(args.def_file)
    if rule not in layout.rules:
        sys.exit(f"make_cases: no rule {rule} in {args.def_file}")

    owner, seen = trunk_nets(layout, found, ports)
    special = sorted(set(owner) & layout.special)
    if special:
        sys.exit(f"make_cases: trunk nets among the special nets: {' '.join(special)}")
    shared = [net for net in owner if owner[net] == args.port and len(seen[net]) > 1]
    if not shared:
        sys.exit(f"make_cases: no trunk net of {args.port} past its test clock multiplexer")
    cases = [(NAME, max(shared, key=lambda net: (layout.length[net], net)),
              f"{args.port}'s longest trunk net past its test clock multiplexer")]

    # Through the gates: the longest gate output net, and the longest net
    # that carries a gate's clock pin beside registers' clock pins
    if args.gate_settings:
        gates = [inst for inst, master in layout.masters.items() if master in found["trunk_gate_masters"]]
        if not gates:
            sys.exit("make_cases: no clock gate in the layout")
        outputs = [layout.net_of[(inst, "GCLK")] for inst in gates if (inst, "GCLK") in layout.net_of]
        clock_pin = found["trunk_gate_clock_input"][0]
        inputs = [layout.net_of[(inst, clock_pin)] for inst in gates if (inst, clock_pin) in layout.net_of]
        with_registers = [net for net in inputs
                          if any(pin == "CLK" and layout.masters.get(inst) not in found["trunk_gate_masters"]
                                 for inst, pin in layout.pins[net])]
        for kind, nets in (("output", outputs), ("clock input", inputs)):
            missing = [net for net in nets if net not in owner]
            if missing or not nets:
                sys.exit(f"make_cases: gate {kind} nets outside the trunk nets: {' '.join(missing[:5]) or 'none found'}")
        cases.append(("gate_output_narrow", max(outputs, key=lambda net: (layout.length[net], net)),
                      "the longest gate output net"))
        # A layout whose tree gives every gate a leaf net of gates and buffers
        # has no such net with registers; the longest gate clock net then
        # serves, since its gate loads are no buffers either
        if with_registers:
            cases.append(("gate_clock_narrow", max(with_registers, key=lambda net: (layout.length[net], net)),
                          "the longest net that carries a gate's clock pin with registers"))
        else:
            cases.append(("gate_clock_narrow", max(inputs, key=lambda net: (layout.length[net], net)),
                          "the longest net that carries a gate's clock pin (no such net clocks registers)"))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, narrowed, what in cases:
        write_case(layout, owner, rule, ports, name, narrowed, what, args.def_file, out)


# Rule on every trunk net but the narrowed one, which loses it. The rule
# goes in before the routing, or before the end of an unrouted net.
def write_case(layout, owner, rule, ports, name, narrowed, what, def_file, out):
    lines = list(layout.lines)
    added = 0
    for net in owner:
        start, end = layout.header[net]
        header = "".join(lines[start:end + 1])
        if net == narrowed:
            for index in range(start, end + 1):
                lines[index] = re.sub(rf"\s*\+ NONDEFAULTRULE {rule}\b", "", lines[index])
        elif f"+ NONDEFAULTRULE {rule}" not in header:
            line = lines[end]
            routing = re.search(r"\+ (?:ROUTED|FIXED|COVER)", line)
            place = routing.start() if routing else line.rindex(";")
            lines[end] = line[:place] + f"+ NONDEFAULTRULE {rule} " + line[place:]
            added += 1
    start, end = layout.header[narrowed]
    if "NONDEFAULTRULE" in "".join(lines[start:end + 1]):
        sys.exit(f"make_cases: {narrowed} keeps {rule}")

    label = owner[narrowed]
    rule_line = "# " + "=" * 76 + "\n"
    banner = [rule_line, f"# {name}.def    Bad layout for the clock check, from make_cases.py\n", rule_line,
              f"# Generated by tests/cases/clock/make_cases.py from {Path(def_file).name}: {rule} on\n",
              f"# every trunk net of {', '.join(ports)} but {label}'s {narrowed}\n"]
    (out / f"{name}.def").write_text("".join(banner + lines))
    (out / f"{name}.expect").write_text(
        f"# Generated by tests/cases/clock/make_cases.py: items that fail on {name}.def, each with a text\n"
        f"# that its FAIL line must hold\n"
        f"trunk nets|1 without {rule}: {label} {narrowed}\n"
        f"trunk width|{label} {narrowed} \n")
    labels = list(dict.fromkeys(owner.values()))
    counts = ", ".join(f"{port} {sum(1 for net in owner if owner[net] == port)}" for port in labels)
    print(f"make_cases: {name}: {len(owner)} trunk nets ({counts}), {rule} added to {added}, "
          f"taken from {what}, {label} {narrowed} ({layout.length[narrowed] / layout.units:.1f} um routed)")


if __name__ == "__main__":
    main()
