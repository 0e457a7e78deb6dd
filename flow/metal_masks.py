# ============================================================================
# metal_masks.py    Base-layer and grid masks of two GDS files compared
# ============================================================================

# Run as: klayout -zz -r flow/metal_masks.py -rd before=A.gds -rd after=B.gds
#   -rd top=TOP -rd free="8 19 10 29 30 49 50 66 67" [-rd threads=N]
#   [-rd case_layer=L/D -rd case_at="X Y"]

# Every layer of either file whose number is not in the free list (the
# routing metals and their vias) must draw the same shapes, flattened from
# the top cell. A metal-only revision may change only the free layers.
# With case_layer, one box of 1 um is added on that layer of the revised
# layout at case_at (um) before the comparison, and the script must then
# fail (a bad case). The spot must be clear of that layer, or the mask
# does not change.

import sys
import time

import klayout.db as db

for name in ("before", "after", "top", "free"):
    if name not in globals():
        sys.exit(f"metal_masks: -rd {name}=... is missing")

started = time.time()
free = {int(number) for number in free.split()}
threads = int(globals().get("threads", 4))


def read(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"metal_masks: no cell {top} in {path}")
    return layout, cell


old_layout, old_top = read(before)
new_layout, new_top = read(after)
if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
    sys.exit("metal_masks: the two files have different database units")

if "case_layer" in globals() and case_layer:
    number, datatype = (int(part) for part in case_layer.split("/"))
    x, y = (float(value) for value in case_at.split())
    centre = db.Point(round(x / new_layout.dbu), round(y / new_layout.dbu))
    index = new_layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"metal_masks: the revised layout has no layer {case_layer}")
    new_top.shapes(index).insert(db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 1000))
    print(f"metal_masks: case: one box added on {case_layer} of the revised layout")

# A file may hold one layer number under several names, so each layer
# gathers every index of its number and datatype
def indexes(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found.setdefault((info.layer, info.datatype), []).append(index)
    return found


old_indexes, new_indexes = indexes(old_layout), indexes(new_layout)
layers = set(old_indexes) | set(new_indexes)

store = db.DeepShapeStore()
store.threads = threads
differ = []
kept = 0
for number, datatype in sorted(layers):
    if number in free:
        continue
    old_region = db.Region()
    new_region = db.Region()
    for top_cell, found, region in ((old_top, old_indexes, old_region), (new_top, new_indexes, new_region)):
        for index in found.get((number, datatype), []):
            region += db.Region(top_cell.begin_shapes_rec(index), store)
    extra = (old_region ^ new_region).count()
    kept += 1
    if extra:
        differ.append(f"{number}/{datatype} ({extra} polygons differ)")

print(f"metal_masks: {kept} layers compared, {len(differ)} differ, free layers {' '.join(str(n) for n in sorted(free))}, "
      f"{time.time() - started:.0f} s")
if differ:
    print(f"metal_masks: FAIL: {', '.join(differ)}")
    sys.exit(1)
print("metal_masks: PASS: every layer outside the routing metals and vias draws the same shapes")
