# ============================================================================
# eco_cone.py    Fan-in cones of changed registers for the ECO
# ============================================================================

import argparse
import fnmatch
import re
import sys

PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty_directions(paths):
    """Output pin names of every cell, from the Liberty files."""
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.drivers = {}
        self.ports = set()
        text = open(path).read()
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M):
            for name in match.group(2).split(","):
                self.ports.add(plain(name))
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|bondpad_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);",
                                 text, re.M | re.S):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin, value in PIN.findall(body):
                value = value.strip()
                if value.startswith("{"):
                    bits = [plain(bit) for bit in value.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif value:
                    pins[pin] = plain(value)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs.get(master, ()):
                    self.drivers[net] = (name, pin)

    def master(self, name):
        return self.cells[name][0]


def is_register(master):
    return master.startswith("sg13g2_dfrbp") or master.startswith("sg13g2_sdfrbp")


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


def is_tie(master):
    return master.startswith("sg13g2_tie")


def is_logic(master):
    return master.startswith("sg13g2_") and not (
        is_register(master) or is_buffer(master) or is_tie(master) or master.startswith("sg13g2_IOPad")
        or master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp")
        or master.startswith("sg13g2_dll") or master.startswith("sg13g2_dlh"))


class Cones:
    """Cone walks over one netlist, with buffers seen through."""

    def __init__(self, netlist):
        self.netlist = netlist

    def source(self, net):
        """Leaf or gate behind a net: ('gate', name), ('cell', name, pin), ('const', v) or ('port', net)."""
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None:
                if net in self.netlist.ports:
                    return ("port", net)
                raise SystemExit(f"eco_cone: net {net} has no driver")
            name, pin = driver
            master = self.netlist.master(name)
            if is_buffer(master):
                net = self.netlist.cells[name][1]["A"]
                continue
            if is_tie(master):
                return ("const", "1" if "HI" in pin else "0")
            if is_logic(master):
                return ("gate", name)
            return ("cell", name, pin)


def changed_patterns(path):
    """Patterns of the Tcl list eco_changed_registers in the settings file."""
    match = re.search(r"^set eco_changed_registers \{([^}]*)\}", open(path).read(), re.M)
    if not match or not match.group(1).split():
        raise SystemExit(f"eco_cone: no eco_changed_registers in {path}")
    return match.group(1).split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True,
                        help="ECO settings, whose eco_changed_registers lists the changed registers")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    global OUTPUTS
    OUTPUTS = read_liberty_directions(args.liberty)
    base = Netlist(args.base, OUTPUTS)
    new = Netlist(args.new, OUTPUTS)
    new_cones = Cones(new)

    base_registers = {name for name, (master, _) in base.cells.items() if is_register(master)}
    new_registers = {name for name, (master, _) in new.cells.items() if is_register(master)}

    # Registers of the new netlist that the base lacks, and the named ones
    # whose next state changes. Synthesis maps the rest of the design anew,
    # so a structural comparison would call most registers changed; the
    # equivalence proof of the final netlist shows that the list is whole.
    added = sorted(new_registers - base_registers)
    removed = sorted(base_registers - new_registers)
    if removed:
        raise SystemExit(f"eco_cone: registers removed by the change: {' '.join(removed)}")
    changed = []
    for pattern in changed_patterns(args.settings):
        matches = [name for name in sorted(new_registers & base_registers) if fnmatch.fnmatchcase(name, pattern)]
        if not matches:
            raise SystemExit(f"eco_cone: no register matches {pattern}")
        changed += [name for name in matches if name not in changed]

    # Gates of the new cones, copied whole; leaves are registers, other cells, ports and ties
    gates = []
    gate_set = set()
    leaves = {}
    stack = [new.cells[name][1]["D"] for name in added + changed]
    while stack:
        net = stack.pop()
        key = new_cones.source(net)
        if key[0] == "gate":
            if key[1] in gate_set:
                continue
            gate_set.add(key[1])
            gates.append(key[1])
            master, pins = new.cells[key[1]]
            for pin, pin_net in pins.items():
                if pin not in OUTPUTS.get(master, ()) and pin not in ("VDD", "VSS"):
                    stack.append(pin_net)
        else:
            leaves[net] = key

    # Net of the copy for a net of the new netlist: a gate's output keeps a
    # new net; a leaf maps to the driver in the database
    def copy_net(net):
        key = new_cones.source(net)
        if key[0] == "gate":
            return output_net(*new.cells[key[1]])
        if key[0] == "cell":
            return ["pin", key[1], key[2]]
        if key[0] == "const":
            return ["const", key[1]]
        return ["port", key[1]]

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + str(value) + "}"

    def output_net(master, pins):
        pin = [p for p in pins if p in OUTPUTS.get(master, ())][0]
        return ["new", args.prefix + "n_" + re.sub(r"\W", "_", pins[pin])]

    lines = ["# Generated by flow/eco_cone.py from the base and the patched netlists; do not edit", ""]
    lines.append("set eco_added_registers {")
    for name in added:
        master, pins = new.cells[name]
        lines.append("  " + tcl([name, master, copy_net(pins["D"])]))
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name in changed:
        lines.append("  " + tcl([name, copy_net(new.cells[name][1]["D"])]))
    lines.append("}")
    lines.append("set eco_gates {")
    for name in sorted(gates):
        master, pins = new.cells[name]
        connections = []
        for pin in sorted(pins):
            if pin in ("VDD", "VSS"):
                continue
            if pin in OUTPUTS.get(master, ()):
                connections.append([pin, output_net(master, pins)])
            else:
                connections.append([pin, copy_net(pins[pin])])
        lines.append("  " + tcl([args.prefix + re.sub(r"\W", "_", name).strip("_"), master, connections]))
    lines.append("}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    kinds = {}
    for key in leaves.values():
        kinds[key[0]] = kinds.get(key[0], 0) + 1
    with open(args.report, "w") as file:
        file.write(f"eco_cone: {len(added)} registers added, {len(changed)} registers with a changed cone, "
                   f"{len(gates)} gates in their cones, leaves {kinds}\n")
        for name in added:
            file.write(f"added   {name}\n")
        for name in changed:
            file.write(f"changed {name}\n")
    print(open(args.report).readline().strip())


if __name__ == "__main__":
    OUTPUTS = {}
    main()
