# Activ and GatPoly fill on the free ground inside the seal ring. Every
# instance's outline is kept clear, since cells, macros and pads carry their
# own layers, which keeps the run short on a whole die.
import klayout.db as db

EDGE_SEAL = (39, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)

# the kit's fill pattern: a 3.4 um Activ square crossed by a 5.0 x 1.4 um
# GatPoly bar, in columns 5 um apart that step 2.5 um up from column to column
PITCH = 5.0
STAGGER = 2.5
ACTIV_BOX = (0.8, 0.0, 4.2, 3.4)
GATPOLY_BOX = (0.0, 1.0, 5.0, 2.4)

# outlines grow by the largest fill keep-out to poly, contact, Activ and well edges
KEEP_OUT = 1.1
SEAL_MARGIN = 2.0

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
inside = db.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    raise RuntimeError('no seal ring in the top cell')
inside = inside.sized(-um(SEAL_MARGIN))

# every instance but the seal ring itself
outlines = db.Region()
for instance in top.each_inst():
    if (instance.bbox() & inside.bbox()) != inside.bbox():
        outlines.insert(instance.bbox())
free = inside - outlines.sized(um(KEEP_OUT))

cell = layout.create_cell('svendborg_aoi_feol_fill')
cell.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(*(um(v) for v in ACTIV_BOX)))
cell.shapes(layout.layer(*GATPOLY_FILL)).insert(db.Box(*(um(v) for v in GATPOLY_BOX)))
footprint = db.Box(0, 0, um(PITCH), um(ACTIV_BOX[3]))
top.fill_region(free, cell.cell_index(), footprint, db.Vector(um(PITCH), um(STAGGER)),
                db.Vector(0, um(PITCH)), db.Point(0, 0), None, db.Vector(0, 0), None, footprint)

placed = sum(1 for _ in top.each_inst() if _.cell_index == cell.cell_index())
print(f'feol fill: {free.area() * dbu * dbu / 1e6:.3f} mm2 free, {placed} fill cells')
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
