#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Bad layouts for the floorplan check
# ============================================================================

import re
from pathlib import Path

here = Path(__file__).resolve().parent
settings = (here.parents[2] / "flow/settings/floorplan.tcl").read_text()


def setting(name):
    return float(re.search(rf"^set {name}\s+([\d.]+)", settings, re.M).group(1))


# Outline as the floorplan stage draws it
core_side = setting("core_side")
grid = setting("core_grid")
margin = setting("ring_band") + setting("pad_height") + setting("bond_pad_size") + setting("seal_ring_band")
margin = -(-margin // grid) * grid
die = core_side + 2 * margin
site_width, row_height = 0.48, 3.78


def dbu(value):
    return round(value * 1000)


def layout(name, expect, components, pins, nets, special_nets=(), core_side=core_side, vias=()):
    # The first and the last row span the core, the last one ending at the
    # keep-out as in the flow
    die = core_side + 2 * margin
    last = round(core_side / row_height) - 1
    keepout_sites = round(setting("keepout_size") / site_width)
    rows = [f"ROW ROW_0 CoreSite {dbu(margin)} {dbu(margin)} N "
            f"DO {round(core_side / site_width)} BY 1 STEP {dbu(site_width)} 0 ;",
            f"ROW ROW_{last} CoreSite {dbu(margin)} {dbu(margin + last * row_height)} FS "
            f"DO {round(core_side / site_width) - keepout_sites} BY 1 STEP {dbu(site_width)} 0 ;"]
    text = [
        "# " + "=" * 76,
        f"# {name}.def    Bad layout for the floorplan check, from make_cases.py",
        "# " + "=" * 76,
        f"# expect FAIL {expect}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN gmel_chip ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {dbu(die)} {dbu(die)} ) ;",
        *rows,
        *([f"VIAS {len(vias)} ;", *vias, "END VIAS"] if vias else []),
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        f"PINS {len(pins)} ;",
        *pins,
        "END PINS",
        f"SPECIALNETS {len(special_nets)} ;",
        *special_nets,
        "END SPECIALNETS",
        f"NETS {len(nets)} ;",
        *nets,
        "END NETS",
        "END DESIGN",
    ]
    (here / f"{name}.def").write_text("\n".join(text) + "\n")


# Gain table of channel 0 in its place, but turned by 90 degrees
layout("macro_rotated", "macro orientation",
       [f"- u_gain_0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( {dbu(margin)} {dbu(margin + 1200.0)} ) W ;"],
       [], [])

# The report clock's pad and bond pad on the west side, among the link pads
pad_y = margin + 1000.0
layout("pad_wrong_side", "pin side: rpt_clk",
       [f"- u_pad_rpt_clk sg13g2_IOPadOut16mA + FIXED ( {dbu(140.0)} {dbu(pad_y)} ) FW ;",
        f"- u_bond_rpt_clk bondpad_70x70 + FIXED ( {dbu(70.0)} {dbu(pad_y + 5.0)} ) FW ;"],
       [f"- rpt_clk + NET rpt_clk + DIRECTION OUTPUT + USE SIGNAL + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )"
        f" + FIXED ( {dbu(105.0)} {dbu(pad_y + 40.0)} ) N ;"],
       ["- rpt_clk ( PIN rpt_clk ) ( u_pad_rpt_clk pad ) ( u_bond_rpt_clk pad ) + USE SIGNAL ;"])

# A 12 um TopMetal2 ring side and a strap of the other supply 3 um from it,
# side by side for 200 um
ring_y = margin + core_side + 6.0 + 6.0
layout("grid_tm2_spacing", "grid TM2.bR",
       [], [], [],
       [f"- VSS ( * VSS ) + ROUTED TopMetal2 12000 + SHAPE RING ( {dbu(margin)} {dbu(ring_y)} )"
        f" ( {dbu(margin + core_side)} * ) + USE GROUND ;",
        f"- VDD ( * VDD ) + ROUTED TopMetal2 4800 + SHAPE STRIPE ( {dbu(margin + 300.0)} {dbu(ring_y - 6.0 - 3.0 - 2.4)} )"
        f" ( {dbu(margin + 500.0)} * ) + USE POWER ;"])

# A signal wire across the keep-out on Metal3
keepout_x0 = margin + core_side - setting("keepout_size")
keepout_y0 = margin + core_side - setting("keepout_size")
layout("wire_in_keepout", "keep-out wires",
       [], [], [f"- stray ( PIN stray ) + ROUTED Metal3 ( {dbu(keepout_x0 - 50.0)} {dbu(keepout_y0 + 100.0)} )"
                f" ( {dbu(keepout_x0 + 100.0)} * ) ;"],
       [])

# A signal wire on TopMetal1, above the signal layers
layout("wire_above_top", "signal wires",
       [], [], [f"- stray ( PIN stray ) + ROUTED TopMetal1 ( {dbu(margin + 100.0)} {dbu(margin + 100.0)} )"
                f" ( * {dbu(margin + 400.0)} ) ;"],
       [])

# The outline of the netlist of four orientations, 71 x 30.24 um
layout("old_outline", "core outline", [], [], [], core_side=2147.04)

# A signal port on TopMetal2 away from any bond pad
layout("port_off_pad", "port layers",
       [], [f"- stray + NET stray + DIRECTION INPUT + USE SIGNAL + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )"
            f" + FIXED ( {dbu(margin + 200.0)} {dbu(margin + 200.0)} ) N ;"],
       ["- stray ( PIN stray ) + USE SIGNAL ;"])

# A TopVia1 array between Metal5 and TopMetal1 inside the VDD band of the
# west VDD pad, where the pad's own cuts join the two layers
layout("pad_own_via", "pad vias: 1 of 1",
       [f"- u_pad_vdd_w sg13g2_IOPadVdd + FIXED ( {dbu(140.0)} {dbu(1800.0)} ) FW ;"],
       [], [],
       [f"- VDD ( * VDD ) + ROUTED Metal5 0 + SHAPE STRIPE ( {dbu(289.0)} {dbu(1840.0)} ) pad_band_via + USE POWER ;"],
       vias=["- pad_band_via + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1"
             " + CUTSPACING 420 420 + ENCLOSURE 100 100 100 100 + ROWCOL 2 2 ;"])
