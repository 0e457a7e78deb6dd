#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Bad hand-off views for the views check
# ============================================================================

# Each case is the views folder as built, with one file spoilt, or with a
# sign-off report that judged another layout. Every other file is a link
# to the good one. The case's expect file holds one pattern a line, each of
# which must match a FAIL line of the check.

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

TOP = "gmel_chip"


def spoil_lef_missing_pin(text):
    return re.sub(r"^  PIN ring_sout\n.*?^  END ring_sout\n", "", text, count=1, flags=re.S | re.M)


def spoil_lef_keepout_open(text):
    # The keep-out's own rectangle is the first of each layer's blockages
    return re.sub(r"(\n    LAYER \S+ ;\n)     RECT [^\n]*\n", r"\1", text)


def spoil_lib_wrong_direction(text):
    return re.sub(r'(pin\("rst_n"\) \{\s*direction : )input;', r"\1output;", text, count=1)


def spoil_lib_fast_from_slow(text):
    return text.replace(f"{TOP}_slow", f"{TOP}_fast")


def spoil_netlist_cell_missing(text):
    # The first instance of an inverter goes, with its connections
    return re.sub(r"\n sg13g2_inv_1 [^;]*;", "", text, count=1)


def spoil_netlist_pg_unpowered(text):
    return re.sub(r"(\n sg13g2_nand2_1 [^;]*?)\n    \.VDD\(VDD\),", r"\1", text, count=1)


def spoil_spef_cut(text):
    # The file ends after its first 20,000 nets
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    return text[:starts[20000]]


def spoil_sdc_shift_hold(text):
    return re.sub(r"(set_clock_uncertainty -hold  )0\.05( \[get_clocks clk\])", r"\g<1>0.15\2", text, count=1)


def spoil_pads_row_missing(text):
    return "".join(line for line in text.splitlines(True) if ",ring_dout," not in line)


def spoil_scan_chain_short(text):
    lines = text.splitlines(True)
    fields = lines[4].split(",")
    fields[1] = str(int(fields[1]) - 1)
    lines[4] = ",".join(fields)
    return "".join(lines)


def spoil_report_other_layout(text):
    report = json.loads(text)
    for name in report["inputs"]:
        if name.endswith("final.odb"):
            report["inputs"][name] = "0" * 64
    return json.dumps(report, indent=1)


# name: (folder, file, spoil, patterns of the FAIL lines that must appear).
# A file of None is the shift mode's constraints, whose path a grade sets.
CASES = {
    "lef_missing_pin": ("views", f"{TOP}.lef", spoil_lef_missing_pin,
                        ["abstract: 52 signal pins", "abstract: 72 pin shapes"]),
    "lef_keepout_open": ("views", f"{TOP}.lef", spoil_lef_keepout_open,
                         ["abstract: keep-out .* blocked on its own"]),
    "lib_wrong_direction": ("views", f"{TOP}_slow.lib", spoil_lib_wrong_direction,
                            [r"model slow: pin directions as specified \['rst_n'\]"]),
    "lib_fast_from_slow": ("views", f"{TOP}_fast.lib", spoil_lib_fast_from_slow,
                           ["model fast: 1.08 V", "model fast: [0-9]+ output arrivals"]),
    "netlist_cell_missing": ("views", f"{TOP}.v", spoil_netlist_cell_missing,
                             ["netlists: the two hold the same", "netlists: [0-9]+ cells with logic .* final.v"]),
    "netlist_pg_without_supplies": ("views", f"{TOP}_pg.v", None,
                                    ["netlist with supply pins: 53 ports",
                                     "netlist with supply pins: every supply pin"]),
    "netlist_pg_unpowered": ("views", f"{TOP}_pg.v", spoil_netlist_pg_unpowered,
                             [r"netlist with supply pins: every supply pin .*\(1 not"]),
    "spef_cut": ("views", f"{TOP}_slow.spef", spoil_spef_cut,
                 ["parasitics slow: sign-off's extraction", "timing slow func: [0-9]+ cells linked"]),
    "spef_fast_from_slow": ("views", f"{TOP}_fast.spef", None,
                            ["parasitics fast: sign-off's extraction", "parasitics fast: [0-9]+ nets"]),
    "sdc_shift_hold": ("views", None, spoil_sdc_shift_hold,
                       ["constraints: [0-9]+ files as committed", "timing slow shift: setup"]),
    "pads_row_missing": ("views", "pads.csv", spoil_pads_row_missing,
                         ["pad list: 72 pads", "abstract: 73 pin shapes"]),
    "scan_chain_short": ("views", "scan_chains.csv", spoil_scan_chain_short,
                         ["scan chains: [0-9]+ flops in all", "scan chains: the cell order"]),
    "gds_unsealed": ("views", f"{TOP}.gds", None,
                     ["gds: seal ring around the die", "sign-off run: judged .*final.gds"]),
    "report_other_layout": ("signoff", "report.json", spoil_report_other_layout,
                            ["sign-off run: judged .*final.odb"]),
}

# Cases whose bad file is made from another view
SOURCES = {
    "lib_fast_from_slow": f"{TOP}_slow.lib",
}

# Cases whose bad file is another view, copied whole
COPIES = {
    "netlist_pg_without_supplies": f"{TOP}.v",
    "spef_fast_from_slow": f"{TOP}_slow.spef",
}


# Files of the sign-off run that the check reads
SIGNOFF_FILES = ["report.json", "parasitics/*.spef", "layout/final.v", "layout/final.pg.v"]


def link_files(source, target, patterns):
    for pattern in patterns:
        for path in sorted(source.glob(pattern)):
            if path.is_file():
                destination = target / path.relative_to(source)
                destination.parent.mkdir(parents=True, exist_ok=True)
                os.symlink(path.resolve(), destination)


def unsealed_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    layout.top_cell().shapes(layout.layer(39, 0)).clear()
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--case")
    parser.add_argument("--views")
    parser.add_argument("--signoff")
    parser.add_argument("--out")
    parser.add_argument("--shift-sdc")
    args = parser.parse_args()
    if args.list:
        print(" ".join(CASES))
        return 0

    folder, name, spoil, patterns = CASES[args.case]
    if name is None:
        if not args.shift_sdc:
            print(f"make_cases: {args.case} needs --shift-sdc", file=sys.stderr)
            return 1
        name = args.shift_sdc
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    link_files(Path(args.views), out / "views", ["**/*"])
    link_files(Path(args.signoff), out / "signoff", SIGNOFF_FILES)

    target = out / folder / name
    source = target.resolve()
    target.unlink()
    if args.case == "gds_unsealed":
        unsealed_gds(source, target)
    elif args.case in COPIES:
        shutil.copyfile(Path(args.views) / COPIES[args.case], target)
    else:
        if args.case in SOURCES:
            source = Path(args.views) / SOURCES[args.case]
        text = source.read_text()
        spoilt = spoil(text)
        if spoilt == text:
            print(f"make_cases: {args.case} leaves {name} unchanged", file=sys.stderr)
            return 1
        target.write_text(spoilt)
    (out / "expect").write_text("\n".join(patterns) + "\n")
    print(f"make_cases: {args.case}, {folder}/{name} spoilt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
