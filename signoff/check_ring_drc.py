# ============================================================================
# check_ring_drc.py    The kit's DRC decks on the pad ring band of the GDS
# ============================================================================
#
# Sign-off's DRC takes the kit's pad cells and SRAM macros as black boxes,
# so a shape of the top that overlaps a pad's own layout is not judged
# against it. This check cuts the band from inside the pads to inside the
# core out of the final GDS, with the pads' own layouts, and runs the kit's
# DRC on it with both its decks: the main deck's rule tables and the extra
# rules of the maximal deck. Density rules are left out, since a cut-out
# has no meaning for them.
#
# Cutting makes shapes end at the cut, which can break rules there that
# the whole GDS keeps. A marker whose box comes within the margin of the
# cut is therefore listed as at the cut and not counted; every other
# marker fails the check. The check fails as well where the kit's script
# does not end, where a deck's log lacks its closing line, or where the
# results database is missing or has an entry it cannot read.
#
# Run as: $PYTHON_EXE signoff/check_ring_drc.py --gds FILE --top CELL
#   --die X0 Y0 X1 Y1 --outer UM --inner UM --margin UM --jobs N --out DIR

import argparse
import glob
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb


KIT_DRC = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--outer", required=True, type=float,
                        help="inset of the band's outer edge from the die edge, um")
    parser.add_argument("--inner", required=True, type=float,
                        help="inset of the band's inner edge from the die edge, um")
    parser.add_argument("--margin", required=True, type=float,
                        help="markers this close to a cut are listed as at the cut, um")
    parser.add_argument("--jobs", required=True, type=int)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=7200.0, help="seconds for the kit's script")
    return parser.parse_args()


def fail(message):
    print(f"FAIL ring DRC: {message}")
    print("check_ring_drc: FAIL")
    sys.exit(1)


def band_boxes(args):
    """The band as four strips that overlap at the corners, in um."""
    x0, y0, x1, y1 = args.die
    outer = db.DBox(x0 + args.outer, y0 + args.outer, x1 - args.outer, y1 - args.outer)
    inner = db.DBox(x0 + args.inner, y0 + args.inner, x1 - args.inner, y1 - args.inner)
    if inner.empty() or outer.empty() or not outer.contains(inner.p1) or not outer.contains(inner.p2):
        fail("the band's edges do not nest inside the die")
    return outer, inner, [
        db.DBox(outer.left, outer.bottom, outer.right, inner.bottom),
        db.DBox(outer.left, inner.top, outer.right, outer.top),
        db.DBox(outer.left, outer.bottom, inner.left, outer.top),
        db.DBox(inner.right, outer.bottom, outer.right, outer.top),
    ]


def cut_band(args, boxes, path):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    clipped = layout.multi_clip(top.cell_index(), [box.to_itype(dbu) for box in boxes])
    band = layout.create_cell("ring_band")
    for index in clipped:
        band.insert(db.CellInstArray(index, db.Trans()))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_all_layers()
    options.clear_cells()
    options.add_cell(band.cell_index())
    layout.write(path, options)
    return band.dbbox()


def run_kit_drc(args, band_gds, run_dir):
    script = os.path.join(KIT_DRC, "run_drc.py")
    if not os.path.isfile(script):
        fail(f"the kit's DRC script {script} is missing")
    command = [sys.executable, script, f"--path={band_gds}", "--topcell=ring_band", f"--run_dir={run_dir}",
               f"--mp={args.jobs}", "--run_mode=deep", "--no_density"]
    print("check_ring_drc: " + " ".join(command))
    started = time.time()
    with open(os.path.join(args.out, "run_drc.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=args.out).returncode
        except subprocess.TimeoutExpired:
            fail(f"the kit's DRC script did not end within {args.timeout:.0f} s")
    print(f"check_ring_drc: the kit's DRC script ended with status {status} after {time.time() - started:.0f} s")
    return status


def kit_tables(kit_drc):
    """The main deck's tables, named as the kit's script names them."""
    tables = set()
    for folder in ("feol", "beol", "pin", "geometry", "forbidden"):
        for path in glob.glob(os.path.join(kit_drc, "rule_decks", folder, "*.drc")):
            parts = os.path.basename(path)[:-len(".drc")].split("_")
            tables.add("_".join(parts[2:]) if len(parts) >= 3 else "_".join(parts))
    if not tables:
        fail("the kit's rule decks list no table")
    return tables


def deck_logs_complete(run_dir, out_dir, kit_drc):
    """Each table of the main deck and the maximal deck must have run to its
    closing line, and the kit's script must report no exception."""
    script_log = open(os.path.join(out_dir, "run_drc.log"), errors="replace").read()
    if "exception" in script_log.lower() or "Traceback" in script_log:
        fail("the kit's script reports an exception in run_drc.log")
    logs = sorted(glob.glob(os.path.join(run_dir, "ring_band_ring_band_*.log")))
    main_logs = [log for log in logs if not log.endswith("_sg13g2_maximal.log")]
    maximal_logs = [log for log in logs if log.endswith("_sg13g2_maximal.log")]
    if not main_logs:
        fail("no log of the main deck's tables")
    if len(maximal_logs) != 1:
        fail("no log of the maximal deck")
    tables = []
    for log in main_logs:
        text = open(log, errors="replace").read()
        if "completed in" not in text:
            fail(f"the main deck's log {os.path.basename(log)} has no closing line")
        tables.append(os.path.basename(log)[len("ring_band_ring_band_"):-len(".log")])
    text = open(maximal_logs[0], errors="replace").read()
    if "KLayout DRC run for maximum ruleSet completed" not in text:
        fail("the maximal deck's log has no closing line")
    missing = sorted(kit_tables(kit_drc) - set(tables))
    if missing:
        fail(f"the main deck's tables {' '.join(missing)} did not run")
    return tables


def marker_box(item):
    """The box of a marker's shapes, in um, or None if it has none that can be read."""
    box = db.DBox()
    for value in item.each_value():
        if value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
        elif value.is_string() or value.is_text():
            continue
        else:
            return None
    return None if box.empty() else box


def placements(report, cell_id, known):
    """Every transformation from a results cell to the top, as the database's
    references give them: a marker of a cell lies at each of its placements."""
    if cell_id in known:
        return known[cell_id]
    cell = report.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        if cell.name() != "ring_band":
            fail(f"the results cell {cell.name()} has no placement in the band")
        result = [db.DCplxTrans()]
    else:
        result = [outer * reference.trans for reference in references
                  for outer in placements(report, reference.parent_cell_id, known)]
    known[cell_id] = result
    return result


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    outer, inner, boxes = band_boxes(args)
    band_gds = os.path.abspath(os.path.join(args.out, "ring_band.gds"))
    run_dir = os.path.abspath(os.path.join(args.out, "run"))
    if os.path.exists(band_gds):
        os.remove(band_gds)
    for old in glob.glob(os.path.join(run_dir, "*")):
        os.remove(old)
    band_bbox = cut_band(args, boxes, band_gds)
    if band_bbox.empty():
        fail("the cut band holds no shapes")
    print(f"check_ring_drc: band from {args.outer:g} um to {args.inner:g} um inside the die edge, "
          f"{outer.area() - inner.area():,.0f} um2, cut from {args.gds}")

    status = run_kit_drc(args, band_gds, run_dir)
    tables = deck_logs_complete(run_dir, args.out, KIT_DRC)
    print(f"check_ring_drc: main deck tables {' '.join(tables)}; maximal deck run")
    reports = glob.glob(os.path.join(run_dir, "ring_band_ring_band_full.lyrdb"))
    if len(reports) != 1:
        fail("the merged results database of the kit's script is missing")

    report = rdb.ReportDatabase("ring_band")
    report.load(reports[0])
    frame = db.Region()
    for box in boxes:
        frame.insert(box.to_itype(0.001))
    frame.merge()
    counted = {}
    at_cut = {}
    unread = 0
    known = {}
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        local = marker_box(item)
        if local is None:
            unread += 1
            print(f"FAIL ring DRC: a marker of {rule} has no shape that the check can read")
            continue
        for trans in placements(report, item.cell_id(), known):
            box = trans * local
            kept_clear = db.Region(box.enlarged(args.margin, args.margin).to_itype(0.001)) - frame
            if kept_clear.is_empty():
                counted.setdefault(rule, []).append((box.center().x, box.center().y))
            else:
                at_cut.setdefault(rule, []).append((box.center().x, box.center().y))

    def places(points):
        """The markers' places in 100 um squares, most markers first, in um."""
        squares = {}
        for x, y in points:
            key = (int(x // 100) * 100, int(y // 100) * 100)
            squares[key] = squares.get(key, 0) + 1
        ranked = sorted(squares.items(), key=lambda entry: (-entry[1], entry[0]))
        text = "; ".join(f"{count} near ({x + 50}, {y + 50})" for (x, y), count in ranked[:6])
        return text + (f"; {len(ranked) - 6} more squares" if len(ranked) > 6 else "")

    for rule in sorted(at_cut):
        print(f"note ring DRC: {rule}: {len(at_cut[rule])} markers within {args.margin:g} um of the cut, "
              f"not counted: {places(at_cut[rule])}")
    for rule in sorted(counted):
        print(f"FAIL ring DRC: {rule}: {len(counted[rule])} markers clear of the cut: {places(counted[rule])}")
    if status != 0 and not counted and not at_cut:
        fail(f"the kit's DRC script ended with status {status} with no marker in its results")
    if counted or unread:
        print(f"check_ring_drc: FAIL, {sum(len(v) for v in counted.values())} markers clear of the cut "
              f"on {len(counted)} rules")
        sys.exit(1)
    print(f"check_ring_drc: PASS, no marker clear of the cut "
          f"({sum(len(v) for v in at_cut.values())} within {args.margin:g} um of it)")


if __name__ == "__main__":
    main()
