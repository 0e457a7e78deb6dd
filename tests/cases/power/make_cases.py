#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Sign-off power folders for the power table cases
# ============================================================================

import copy
import json
import os
import sys

# A die of six cells and a filler: a pad, a clock buffer, a register that
# toggles through an inverter, a macro and a bond pad. Power in W.
INSTANCES = [
    ("FILLER_0_0", "sg13g2_fill_1", 0.0, 0.0, 0.0),
    ("IO_BOND_u_pad_clk/u_cell", "bondpad_70x70", 0.0, 0.0, 0.0),
    ("_1_", "sg13g2_inv_1", 0.4e-6, 0.6e-6, 0.0),
    ("clkbuf_0", "sg13g2_buf_4", 10.0e-6, 10.0e-6, 0.0),
    ("u_core/u_chan[0]/u_stats/u_mem", "RM_IHPSG13_1P_512x64_c2_bm_bist", 5.0e-3, 0.0, 0.0),
    ("u_core/u_ring/sout_q", "sg13g2_dfrbpq_1", 4.0e-6, 1.0e-6, 0.0),
    ("u_pad_clk/u_cell", "sg13g2_IOPadIn", 4.0e-6, 6.0e-6, 0.0),
]

GROUP_LINES = [
    "GROUP sequential u_core/u_chan[0]/u_stats/u_mem",
    "GROUP sequential u_core/u_ring/sout_q",
    "GROUP clock u_pad_clk/u_cell",
    "GROUP clock clkbuf_0",
    "CLOCK clk 8.511e-9 2",
    "SCRIPT FINISHED",
]

# Sign-off's figures of the die above, in mW
FIGURES = {
    "power_mw": 5.036, "clock_power_mw": 0.020, "sequential_power_mw": 0.005,
    "combinational_power_mw": 0.001, "macro_power_mw": 5.0, "pad_power_mw": 0.010,
    "workload_ns": 1000.0, "workload_energy_nj": 5.036,
}

NETLIST = """module gmel_chip (clk);
 input clk;

 wire clk_core;
 wire clk_tree;
 wire toggle;
 wire toggle_n;

 bondpad_70x70 \\IO_BOND_u_pad_clk/u_cell  (.pad(clk));
 sg13g2_IOPadIn \\u_pad_clk/u_cell  (.pad(clk),
    .p2c(clk_core));
 sg13g2_buf_4 clkbuf_0 (.A(clk_core),
    .X(clk_tree));
 sg13g2_dfrbpq_1 \\u_core/u_ring/sout_q  (.CLK(clk_tree),
    .D(toggle_n),
    .RESET_B(1'b1),
    .Q(toggle));
 sg13g2_inv_1 _1_ (.A(toggle),
    .Y(toggle_n));
 RM_IHPSG13_1P_512x64_c2_bm_bist \\u_core/u_chan[0]/u_stats/u_mem  (.A_CLK(clk_tree),
    .A_ADDR({toggle,
    toggle_n}));
endmodule
"""


def write_case(root, name, expect, instances, group_lines, figures, netlist, leave_out=()):
    folder = os.path.join(root, name)
    os.makedirs(os.path.join(folder, "power"))
    os.makedirs(os.path.join(folder, "layout"))
    with open(os.path.join(folder, "expect"), "w") as file:
        file.write(expect + "\n")
    files = {
        "power/instances.tsv": "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + "".join(
            f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}\n"
            for name, cell, internal, switching, leakage in instances),
        "power/clocks.log": "".join(line + "\n" for line in group_lines),
        "report.json": json.dumps({"verdict": "OPEN", "figures": figures,
                                   "inputs": {"build/gmelinite/final.odb": "0123456789abcdef" * 4}},
                                  indent=1, sort_keys=True) + "\n",
        "layout/final.v": netlist,
    }
    for path, text in files.items():
        if path in leave_out:
            continue
        with open(os.path.join(folder, path), "w") as file:
            file.write(text)


def main():
    root = sys.argv[1]

    write_case(root, "clean", "power_groups: 5.04 mW in 7 instances agrees with sign-off",
               INSTANCES, GROUP_LINES, FIGURES, NETLIST)

    write_case(root, "unparsed_line", "line not understood: WARNING",
               INSTANCES, GROUP_LINES[:2] + ["WARNING STA-1212 no liberty cell"] + GROUP_LINES[2:],
               FIGURES, NETLIST)

    write_case(root, "cut_short", "no SCRIPT FINISHED line",
               INSTANCES, GROUP_LINES[:-1], FIGURES, NETLIST)

    figures = copy.deepcopy(FIGURES)
    figures["power_mw"] += 0.1
    write_case(root, "total_off", "group total 5.0360 mW differs from sign-off's power_mw",
               INSTANCES, GROUP_LINES, figures, NETLIST)

    write_case(root, "clock_line_lost", "clock group 0.0000 mW differs from sign-off's clock_power_mw",
               INSTANCES, [line for line in GROUP_LINES if line != "GROUP clock clkbuf_0"], FIGURES, NETLIST)

    write_case(root, "no_instances", "instances.tsv: no such file",
               INSTANCES, GROUP_LINES, FIGURES, NETLIST, leave_out=("power/instances.tsv",))

    write_case(root, "cell_not_in_netlist", "_1_ (sg13g2_inv_1) has signal pins but is missing from the netlist",
               INSTANCES, GROUP_LINES, FIGURES,
               NETLIST.replace(" sg13g2_inv_1 _1_ (.A(toggle),\n    .Y(toggle_n));\n", ""))


if __name__ == "__main__":
    main()
