# ============================================================================
# eco_compare.py    Release and revision 1 figures side by side
# ============================================================================

import argparse
import json
import os
import re
import statistics

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift", "mbist"]


def report(path):
    data = json.load(open(path))
    return data["figures"], data["checks"], data["verdict"]


def chains(path):
    lengths = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            lengths[int(words[1])] = int(words[2])
    if not lengths:
        raise SystemExit(f"eco_compare: no chains in {path}")
    return lengths


def em_ratio(path):
    match = re.search(r"^check_em: PASS, .* worst ratio ([0-9.]+)", open(path).read(), re.M)
    if not match:
        raise SystemExit(f"eco_compare: no passing electromigration line in {path}")
    return float(match.group(1))


def clock_spread(path):
    match = re.search(r"^registers (\d+), arrival ([0-9.]+) to ([0-9.]+) ns, spread ([0-9.]+) ns", open(path).read(), re.M)
    if not match:
        raise SystemExit(f"eco_compare: no arrival summary in {path}")
    return match.groups()


def clock_sinks(report_path):
    """{(clock, mode, corner): {pin: arrival}} from the sink rows of sign-off's timing sessions."""
    sinks = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(os.path.dirname(report_path), "timing", mode, corner, "sta.tsv")
            if not os.path.exists(path):
                raise SystemExit(f"eco_compare: no timing session {path}")
            for line in open(path):
                if line.startswith("sink\t"):
                    _, clock, pin, arrival = line.rstrip("\n").split("\t")
                    sinks.setdefault((clock, mode, corner), {})[pin] = float(arrival)
    if not sinks:
        raise SystemExit(f"eco_compare: no clock sinks beside {report_path}")
    return sinks


# Sign-off's clock_latency_ns and clock_skew_ns are the largest mean and the
# largest spread of one clock's sinks in one session. They are found again
# here, so that the table can say which clock, mode and pins they come from.
def clock_figures(figures, sinks):
    means = {key: statistics.mean(pins.values()) for key, pins in sinks.items()}
    spreads = {key: max(pins.values()) - min(pins.values()) for key, pins in sinks.items()}
    latency, skew = max(means.values()), max(spreads.values())
    if abs(latency - figures["clock_latency_ns"]) > 1e-6 or abs(skew - figures["clock_skew_ns"]) > 1e-6:
        raise SystemExit(f"eco_compare: clock sinks give latency {latency:.6f} and skew {skew:.6f} ns, "
                         f"not the report's {figures['clock_latency_ns']:.6f} and {figures['clock_skew_ns']:.6f} ns")
    latency_at = [key for key, value in means.items() if abs(value - latency) < 1e-9]
    skew_at = [key for key, value in spreads.items() if abs(value - skew) < 1e-9]
    pins = sinks[skew_at[0]]
    flops = [arrival for pin, arrival in pins.items() if pin.endswith("/CLK")]
    return {
        "latency": latency, "latency_at": latency_at, "latency_count": len(sinks[latency_at[0]]),
        "skew": skew, "skew_at": skew_at, "skew_count": len(pins),
        "latest": max(pins, key=pins.get), "earliest": min(pins, key=pins.get), "pins": pins,
        "flop_spread": max(flops) - min(flops), "flop_count": len(flops),
    }


def session_text(keys):
    clock, _, corner = keys[0]
    modes = [mode for mode in MODES if any(key[1] == mode for key in keys)]
    return f"{clock} in {' and '.join(modes)}, {corner.split('_')[0]}"


def register_name(pin):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", pin.rpartition("/")[0])


def clock_check(path):
    """{mode: (earliest, latest, registers, limit)} of the clock check's core insertion at the slow corner."""
    if not os.path.exists(path):
        raise SystemExit(f"eco_compare: no clock check log {path}")
    text = open(path).read()
    found = {}
    for mode in MODES:
        lines = re.findall(rf"^(?:PASS|FAIL) insertion {mode}_{CORNERS[0]}: clk ([0-9.]+) to ([0-9.]+) ns "
                           rf"over (\d+) registers, limit ([0-9.]+) ns$", text, re.M)
        if len(lines) != 1:
            raise SystemExit(f"eco_compare: {len(lines)} insertion lines of {mode} at {CORNERS[0]} in {path}, not 1")
        found[mode] = lines[0]
    if not re.search(r"^check_clock: \d+ passed, \d+ failed$", text, re.M):
        raise SystemExit(f"eco_compare: the clock check in {path} did not finish")
    return found


def check_status(checks, name):
    if name not in checks:
        raise SystemExit(f"eco_compare: no check {name} in a report")
    return checks[name]["status"].upper()


def main():
    parser = argparse.ArgumentParser()
    for side in ("base", "rev1"):
        parser.add_argument(f"--{side}-report", required=True)
        parser.add_argument(f"--{side}-chains", required=True)
        parser.add_argument(f"--{side}-em", required=True, help="log of the electromigration check")
        parser.add_argument(f"--{side}-clock", required=True, help="clock arrival report near the new leaves")
        parser.add_argument(f"--{side}-check-clock", required=True, help="log of the project's clock check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base, base_checks, base_verdict = report(args.base_report)
    rev1, rev1_checks, rev1_verdict = report(args.rev1_report)
    rows = []

    def figure(name, key, unit, digits):
        if key not in base or key not in rev1:
            raise SystemExit(f"eco_compare: figure {key} missing from a report")
        rows.append((name, f"{base[key]:.{digits}f} {unit}".strip(), f"{rev1[key]:.{digits}f} {unit}".strip()))

    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                figure(f"{kind.capitalize()}, {mode}, {corner}", f"{kind}_slack_{mode}_{corner}_ns", "ns", 3)
    figure("Power on the workload", "power_mw", "mW", 2)
    figure("Static IR drop", "ir_drop_pct", "%", 2)
    rows.append(("Electromigration, worst of half the limit", f"{em_ratio(args.base_em):.4f}", f"{em_ratio(args.rev1_em):.4f}"))
    figure("Router violations", "router_violations", "", 0)
    figure("DRC markers", "drc_violations", "", 0)
    rows.append(("DRC check", check_status(base_checks, "drc"), check_status(rev1_checks, "drc")))
    rows.append(("LVS check", check_status(base_checks, "lvs"), check_status(rev1_checks, "lvs")))
    figure("Standard cells placed", "placed_cells", "", 0)
    figure("Cell area", "cell_area_um2", "um2", 0)
    figure("Registers", "registers", "", 0)
    base_sinks = clock_figures(base, clock_sinks(args.base_report))
    rev1_sinks = clock_figures(rev1, clock_sinks(args.rev1_report))
    sides = (base_sinks, rev1_sinks)
    rows.append(("Sign-off clock latency, largest mean of one clock",
                 *(f"{side['latency']:.3f} ns, {session_text(side['latency_at'])}" for side in sides)))
    rows.append(("Its sinks", *(f"{side['latency_count']} flip-flops and latches" for side in sides)))
    rows.append(("Sign-off clock skew, largest spread of one clock",
                 *(f"{side['skew']:.3f} ns, {session_text(side['skew_at'])}" for side in sides)))
    rows.append(("Its latest sink", *(f"{register_name(side['latest'])} at {side['pins'][side['latest']]:.3f} ns"
                                      for side in sides)))
    rows.append(("Its earliest sink", *(f"{register_name(side['earliest'])} at {side['pins'][side['earliest']]:.3f} ns"
                                        for side in sides)))
    rows.append(("Same clock and session, flip-flops alone",
                 *(f"{side['flop_spread']:.3f} ns over {side['flop_count']}" for side in sides)))
    base_check, rev1_check = clock_check(args.base_check_clock), clock_check(args.rev1_check_clock)
    for mode in ("func", "shift"):
        rows.append((f"Core insertion, clk pad to flip-flops, {mode}, slow",
                     *(f"{check[mode][0]} to {check[mode][1]} ns over {check[mode][2]}" for check in (base_check, rev1_check))))
    limits = {check[mode][3] for check in (base_check, rev1_check) for mode in ("func", "shift")}
    if len(limits) != 1:
        raise SystemExit(f"eco_compare: the clock checks ran with the limits {sorted(limits)} ns")
    insertion_limit = limits.pop()
    base_chains, rev1_chains = chains(args.base_chains), chains(args.rev1_chains)
    rows.append(("Scan chain lengths, chains 0 to 7", " ".join(str(base_chains[c]) for c in sorted(base_chains)),
                 " ".join(str(rev1_chains[c]) for c in sorted(rev1_chains))))
    base_clock, rev1_clock = clock_spread(args.base_clock), clock_spread(args.rev1_clock)
    rows.append(("Registers near the new leaves, clk arrival (slow)", f"{base_clock[0]}: {base_clock[1]} to {base_clock[2]} ns",
                 f"{rev1_clock[0]}: {rev1_clock[1]} to {rev1_clock[2]} ns"))
    rows.append(("Their arrival spread", f"{base_clock[3]} ns", f"{rev1_clock[3]} ns"))
    rows.append(("Verdict", base_verdict, rev1_verdict))

    widths = [max(len(row[i]) for row in rows + [("Figure", "Release 1.0", "Revision 1")]) for i in range(3)]
    rule = " ".join("=" * width for width in widths)
    lines = [
        ".. Generated by flow/eco_compare.py (make eco_compare) from the two sign-off",
        ".. runs and their clock checks; do not edit",
        "",
        rule,
        " ".join(text.ljust(width) for text, width in zip(("Figure", "Release 1.0", "Revision 1"), widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines += [
        "",
        "Sign-off's clock latency and clock skew are the largest, over its three",
        "modes, three corners and every clock, of the mean and of the spread of one",
        "clock's arrival at its sinks. The sinks are the clock pins of flip-flops",
        "and latches, at their active edge. SRAM clock pins, clock gates and",
        "dividers are not counted. The arrival is taken midway between early and",
        "late, with the clocks propagated, and counts from the clock's port, or",
        "for a generated clock from its master's port. The report clock's",
        "(rpt_div) arrival therefore holds the core tree up to the divider",
        "register, the divider's multiplexer and the report tree behind it.",
        "",
        "The core insertion is the project's clock check (make check_clock) on the",
        "same layout and parasitics. It counts clk alone, from the clk port and its",
        "pad to the flip-flops' clock pins with SRAMs and latches aside, from the",
        "earliest early arrival to the latest late one. Its limit at the slow",
        f"corner is {insertion_limit} ns, and neither sign-off figure is held to it.",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco_compare: {len(rows)} rows written to {args.out}")


if __name__ == "__main__":
    main()
