# Fill of the chip top's GDS inside the seal ring, below the TopMetal layers.
#
# Activ and GatPoly go on the free ground only: every instance's outline is
# kept clear, since cells, macros and pads carry their own layers, which keeps
# the run short on a whole die. The kit's Activ fill works on the flat die and
# had not ended after 38 minutes.
#
# Metal1 to Metal5 keep the kit's least spaces to metal and between fill
# squares. The kit's metal fill keeps 1.5 to 2 um, which left 800 um windows
# over the partition under the 25% that each metal needs.
import klayout.db as db

EDGE_SEAL = (39, 0)
SEAL_MARGIN = 2.0

# the kit's front-end pattern: a 3.4 um Activ square crossed by a 5.0 x 1.4 um
# GatPoly bar, in columns 5 um apart that step 2.5 um up from column to column
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
FEOL_PITCH = 5.0
FEOL_STAGGER = 2.5
ACTIV_BOX = (0.8, 0.0, 4.2, 3.4)
GATPOLY_BOX = (0.0, 1.0, 5.0, 2.4)
# outlines grow by the largest fill keep-out to poly, contact, Activ and well edges
FEOL_KEEP_OUT = 1.1

METALS = (8, 10, 30, 50, 67)
METAL_DATATYPES = (0, 2, 22, 23, 24)
METAL_FILL_DATATYPE = 22
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
SQUARE = 1.0
STEP = 1.45
SPACE_TO_METAL = 0.43
SPACE_TO_TRANS = 1.0
# squares come three by three where there is room, then one by one
BLOCK = 3

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
store = db.DeepShapeStore()
store.threads = 4


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
inside = db.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    raise RuntimeError('no seal ring in the top cell')
inside = inside.sized(-um(SEAL_MARGIN))

# front end: every instance but the seal ring itself keeps its outline
outlines = db.Region()
for instance in top.each_inst():
    if (instance.bbox() & inside.bbox()) != inside.bbox():
        outlines.insert(instance.bbox())
ground = inside - outlines.sized(um(FEOL_KEEP_OUT))
feol = layout.create_cell('svendborg_aoi_fill_feol')
feol.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(*(um(v) for v in ACTIV_BOX)))
feol.shapes(layout.layer(*GATPOLY_FILL)).insert(db.Box(*(um(v) for v in GATPOLY_BOX)))
footprint = db.Box(0, 0, um(FEOL_PITCH), um(ACTIV_BOX[3]))
top.fill_region(ground, feol.cell_index(), footprint, db.Vector(um(FEOL_PITCH), um(FEOL_STAGGER)),
                db.Vector(0, um(FEOL_PITCH)), db.Point(0, 0), None, db.Vector(0, 0), None, footprint)
print(f'fill: front end, {ground.area() * dbu * dbu / 1e6:.3f} mm2 free', flush=True)

# metals
barred = shapes(*TRANS).sized(um(SPACE_TO_TRANS)) + shapes(*NO_METAL_FILL)
barred.flatten()
step = db.Vector(um(STEP), 0), db.Vector(0, um(STEP))
span = um((BLOCK - 1) * STEP + SQUARE)
for metal in METALS:
    blocked = db.Region()
    for datatype in METAL_DATATYPES:
        blocked += shapes(metal, datatype)
    free = inside - (blocked.sized(um(SPACE_TO_METAL)) + barred)
    free.flatten()

    square = layout.create_cell(f'svendborg_aoi_fill_m{metal}')
    square.shapes(layout.layer(metal, METAL_FILL_DATATYPE)).insert(db.Box(0, 0, um(SQUARE), um(SQUARE)))
    block = layout.create_cell(f'svendborg_aoi_fill_m{metal}_block')
    block.insert(db.CellInstArray(square.cell_index(), db.Trans(), step[0], step[1], BLOCK, BLOCK))

    left = db.Region()
    top.fill_region(free, block.cell_index(), db.Box(0, 0, span, span),
                    db.Vector(um(BLOCK * STEP), 0), db.Vector(0, um(BLOCK * STEP)),
                    db.Point(0, 0), left, db.Vector(um(STEP - SQUARE), um(STEP - SQUARE)), None, db.Box())
    top.fill_region(left, square.cell_index(), db.Box(0, 0, um(SQUARE), um(SQUARE)),
                    step[0], step[1], db.Point(0, 0), None, db.Vector(0, 0), None, db.Box())
    print(f'fill: layer {metal}, {free.area() * dbu * dbu / 1e6:.3f} mm2 free', flush=True)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
