# ============================================================================
# gds_fill.py    Density fill of the streamed chip in tiles
# ============================================================================

# Run as: klayout -zz -r flow/gds_fill.py -rd in_file=... -rd out_file=...
#   -rd top=... -rd keepout="x0 y0 x1 y1" -rd threads=N [-rd report=...]

import sys
import time

import klayout.db as db

for name in ("in_file", "out_file", "top", "keepout"):
    if name not in globals():
        sys.exit(f"gds_fill: -rd {name}=... is missing")

started = time.time()
layout = db.Layout()
layout.read(in_file)
chip = layout.cell(top)
dbu = layout.dbu
store = db.DeepShapeStore()
store.threads = int(globals().get("threads", 4))


def um(value):
    return int(round(value / dbu))


def drawn(number, datatype=0):
    return db.Region(chip.begin_shapes_rec(layout.layer(number, datatype)), store)


# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------

# Layer, fill box (x, y), space between fills, space to other shapes, and
# whether fill may lie over the SRAMs. Fill boxes run along each layer's
# routing direction. Metal1 and Metal2 fill lies mostly between the rails
# and routes of the standard cell rows, so its boxes are narrow. The kit
# asks 0.42 um of space on Metal1 to Metal5; Metal4 keeps 1 um, the others
# less where their 800 um windows over the macro columns need the cover.
# The SRAMs draw nothing above Metal4, so Metal5 and the top metals fill
# over them too, between the straps of the grid. Metal5 then keeps 0.8 um,
# which holds its global density some 5 points under the kit's 60%.
METALS = [
    ("Metal1",    8,   (4.0, 1.2),   0.6,  0.6,  False),
    ("Metal2",    10,  (1.0, 2.5),   0.45, 0.45, False),
    ("Metal3",    30,  (5.0, 2.0),   0.6,  0.6,  False),
    ("Metal4",    50,  (2.0, 5.0),   1.0,  1.0,  False),
    ("Metal5",    67,  (5.0, 2.0),   0.8,  0.8,  True),
    ("TopMetal1", 126, (5.0, 10.0),  3.0,  3.0,  True),
    ("TopMetal2", 134, (10.0, 5.0),  3.0,  3.0,  True),
]

# Activ and GatPoly fill lie only outside every cell, since sign-off wants
# no device layer over a cell. There they share one grid of 4 um boxes:
# of every five rows, three take Activ and two GatPoly. The rows stand
# 1.1 um apart, the kit's least space between the two.
DEVICE_BOX       = (4.0, 4.0)
DEVICE_SPACE     = (0.8, 1.1)
ACTIV_ROWS       = 3
GATPOLY_ROWS     = 2
CELL_MARGIN      = 1.5
FILL_DATATYPE    = 22
NOFILL_DATATYPE  = 23
NO_METAL_FILL    = (160, 0)

# Fill keeps this far inside the seal ring
SEAL_MARGIN      = 5.0

# ----------------------------------------------------------------------------
# Areas that take no fill
# ----------------------------------------------------------------------------

seal = db.Region(chip.shapes(layout.layer(39, 0)))
seal.merge()
frame = seal.holes()
if frame.is_empty():
    sys.exit("gds_fill: no seal ring (39/0) in the top cell")
frame = frame.sized(-um(SEAL_MARGIN))
frame_box = frame.bbox()

x0, y0, x1, y1 = (float(value) for value in keepout.split())
keepout_box = db.Region(db.Box(um(x0), um(y0), um(x1), um(y1)))

# Outlines of the placed cells. A standard cell's layout is one row high
# with its wells; the macros, pad cells and bond pads are far taller and
# take no metal fill either. The pad ring's fillers hold only the ring's
# supply buses, so metal fill may go between these.
hard_height = um(20.0)
outlines = db.Region()
hard = db.Region()
macros = db.Region()
for instance in chip.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    box = instance.bbox()
    outlines.insert(box)
    if box.height() > hard_height and not instance.cell.name.startswith("sg13g2_Filler"):
        hard.insert(box)
        if instance.cell.name.startswith("RM_IHPSG13"):
            macros.insert(box)
outlines.merge()
hard.merge()
macros.merge()
print(f"gds_fill: {outlines.count()} cell outline polygons, {hard.count()} hard blocks, "
      f"{time.time() - started:.0f} s")


# Every fill of a layer lies on one grid from the frame's corner. A grid
# of its own in each polygon of the region would fill a little more, but
# brings boxes of neighbouring polygons closer than the space between
# fills.
def fill(free, name, number, box, space):
    """Fills the region with boxes on the layer's fill datatype; returns the fill area in um2."""
    width, height = um(box[0]), um(box[1])
    x_space, y_space = space if isinstance(space, tuple) else (space, space)
    cell = layout.create_cell(f"{top}_FILL_{name}")
    cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(db.Box(0, 0, width, height))
    chip.fill_region(free, cell.cell_index(), db.Box(0, 0, width, height),
                     db.Vector(width + um(x_space), 0), db.Vector(0, height + um(y_space)),
                     frame_box.p1, None, db.Vector(0, 0), None)
    # The fill comes as arrays of instances
    count = sum(parent.inst().size() for parent in cell.each_parent_inst())
    return count * box[0] * box[1]


areas = []

# ----------------------------------------------------------------------------
# Metals
# ----------------------------------------------------------------------------

no_metal_fill = drawn(*NO_METAL_FILL)
for name, number, box, fill_space, space, over_macros in METALS:
    blocked = (drawn(number, 0) + drawn(number, 2) + drawn(number, NOFILL_DATATYPE)).sized(um(space))
    blocked.flatten()
    blocks = hard - macros if over_macros else hard
    free = frame - blocked - blocks.sized(um(space)) - keepout_box - no_metal_fill.flatten()
    free.merge()
    area = fill(free, name, number, box, fill_space)
    areas.append((name, area))
    print(f"gds_fill: {name} fill {area:.0f} um2, {time.time() - started:.0f} s")

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

# Inside the cells every device layer is covered by the outlines and their
# margin, which exceeds the kit's spaces to wells and implants. Outside
# them only the seal ring's shapes in the top cell remain.
def loose(number, datatype=0):
    return db.Region(chip.shapes(layout.layer(number, datatype)))


device_free = frame - outlines.sized(um(CELL_MARGIN)) - keepout_box
for number, datatype, space in ((1, 0, 0.42), (5, 0, 1.1), (6, 0, 1.1), (7, 0, 1.1), (14, 0, 1.1), (26, 0, 1.0),
                                (1, NOFILL_DATATYPE, 0.0), (5, NOFILL_DATATYPE, 0.0)):
    device_free -= loose(number, datatype).sized(um(space))
nwell = loose(31, 0)
device_free -= nwell.sized(um(1.1)) - nwell.sized(um(-1.1))
device_free.merge()

row_pitch = um(DEVICE_BOX[1] + DEVICE_SPACE[1])
period = (ACTIV_ROWS + GATPOLY_ROWS) * row_pitch
activ_bands = db.Region()
gatpoly_bands = db.Region()
y = frame_box.bottom
while y < frame_box.top:
    activ_top = y + (ACTIV_ROWS - 1) * row_pitch + um(DEVICE_BOX[1])
    gatpoly_bottom = y + ACTIV_ROWS * row_pitch
    gatpoly_top = gatpoly_bottom + (GATPOLY_ROWS - 1) * row_pitch + um(DEVICE_BOX[1])
    activ_bands.insert(db.Box(frame_box.left, y, frame_box.right, activ_top))
    gatpoly_bands.insert(db.Box(frame_box.left, gatpoly_bottom, frame_box.right, gatpoly_top))
    y += period

for name, number, bands in (("Activ", 1, activ_bands), ("GatPoly", 5, gatpoly_bands)):
    area = fill(device_free & bands, name, number, DEVICE_BOX, DEVICE_SPACE)
    areas.append((name, area))
    print(f"gds_fill: {name} fill {area:.0f} um2, {time.time() - started:.0f} s")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.write_context_info = False
# No dates in the file, so that a layout built again gives the same bytes
save.gds2_write_timestamps = False
layout.write(out_file, save)

if "report" in globals():
    with open(report, "w") as file:
        for name, area in areas:
            file.write(f"{name:10s} {area:12.0f} um2\n")
print(f"gds_fill: {out_file}, {time.time() - started:.0f} s")
