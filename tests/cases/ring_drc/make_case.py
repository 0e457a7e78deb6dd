#!/usr/bin/env python3
# ============================================================================
# make_case.py    Bad GDS for the ring DRC check: vias inside a VDD pad
# ============================================================================
#
# Copies the layout's GDS and adds, inside the VDD pad that lies furthest
# west and then south, the two supply vias that the grid drew there before
# it left them out: a TopVia1 array over the pad's VDD band, where Metal5
# and TopMetal1 overlap, and a TopVia2 array where the band meets the
# pad's TopMetal2 pin. Each array is laid out as pdngen lays out a via of
# the kit's via rules: as many cuts as fit inside the minimum enclosure,
# centred. Their cuts overlap the pad's own cut arrays off their pitch.
#
# Run as: $PYTHON_EXE tests/cases/ring_drc/make_case.py --gds FILE --top CELL --out FILE

import argparse
import math

import klayout.db as db

# Pin shapes of the kit's sg13g2_IOPadVdd, in the cell's own coordinates
# (um), as its LEF gives them: the VDD band on Metal5 and TopMetal1, and
# the TopMetal2 pin over it
VDD_BAND = db.DBox(0.0, 140.0, 80.0, 158.0)
VDD_TM2_PIN = db.DBox(7.5, 141.5, 72.5, 156.5)

# Cut size, cut spacing and the larger enclosure of the two metals, um,
# from the layout platform's via rules
TOPVIA1 = {"layer": (125, 0), "cut": 0.42, "space": 0.42, "enclosure": 0.42}
TOPVIA2 = {"layer": (133, 0), "cut": 0.90, "space": 1.06, "enclosure": 0.50}


def cut_array(box, rule):
    """Cut boxes filling the box as pdngen's generated vias do, in um."""
    pitch = rule["cut"] + rule["space"]

    def starts(low, high):
        count = math.floor((high - low - 2 * rule["enclosure"] + rule["space"]) / pitch + 1e-9)
        if count < 1:
            raise SystemExit(f"make_case: no cut fits in {low:.3f} to {high:.3f} um")
        first = (low + high) / 2 - (count * pitch - rule["space"]) / 2
        return [first + i * pitch for i in range(count)]

    return [db.DBox(x, y, x + rule["cut"], y + rule["cut"])
            for x in starts(box.left, box.right) for y in starts(box.bottom, box.top)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    pad = layout.cell("sg13g2_IOPadVdd")
    if top is None or pad is None:
        raise SystemExit(f"make_case: no cell {args.top} or sg13g2_IOPadVdd in {args.gds}")
    placements = [inst.dcplx_trans for inst in top.each_inst() if inst.cell_index == pad.cell_index()]
    if not placements:
        raise SystemExit("make_case: the top cell holds no VDD pad")
    place = min(placements, key=lambda trans: (trans.disp.x, trans.disp.y))

    added = 0
    for region, rule in ((VDD_BAND, TOPVIA1), (VDD_BAND & VDD_TM2_PIN, TOPVIA2)):
        layer = layout.layer(*rule["layer"])
        placed = place * region
        for cut in cut_array(placed, rule):
            top.shapes(layer).insert(cut)
            added += 1
        print(f"make_case: {len(cut_array(placed, rule))} cuts on layer {rule['layer'][0]}/{rule['layer'][1]} "
              f"over ({placed.left:.3f}, {placed.bottom:.3f}) ({placed.right:.3f}, {placed.top:.3f}) um")
    layout.write(args.out)
    print(f"make_case: {args.out}, {added} cuts added to the VDD pad at "
          f"({place.disp.x:.3f}, {place.disp.y:.3f}) um")


if __name__ == "__main__":
    main()
