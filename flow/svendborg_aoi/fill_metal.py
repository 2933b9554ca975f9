# Metal1 to Metal5 fill inside the seal ring, at the kit's least spaces to
# metal and between fill squares. The kit's own metal fill keeps 1.5 to 2 um,
# which left 800 um windows over the partition under the 25% that each metal
# needs.
import klayout.db as db

METALS = (8, 10, 30, 50, 67)
DATATYPES = (0, 2, 22, 23, 24)
FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

SQUARE = 1.0
STEP = 1.45
SPACE_TO_METAL = 0.43
SPACE_TO_TRANS = 1.0
SEAL_MARGIN = 2.0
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
barred = shapes(*TRANS).sized(um(SPACE_TO_TRANS)) + shapes(*NO_METAL_FILL)
barred.flatten()

step = db.Vector(um(STEP), 0), db.Vector(0, um(STEP))
for metal in METALS:
    blocked = db.Region()
    for datatype in DATATYPES:
        blocked += shapes(metal, datatype)
    free = inside - (blocked.sized(um(SPACE_TO_METAL)) + barred)
    free.flatten()

    square = layout.create_cell(f'svendborg_aoi_fill_m{metal}')
    square.shapes(layout.layer(metal, FILL_DATATYPE)).insert(db.Box(0, 0, um(SQUARE), um(SQUARE)))
    block = layout.create_cell(f'svendborg_aoi_fill_m{metal}_block')
    block.insert(db.CellInstArray(square.cell_index(), db.Trans(), step[0], step[1], BLOCK, BLOCK))

    left = db.Region()
    span = um((BLOCK - 1) * STEP + SQUARE)
    top.fill_region(free, block.cell_index(), db.Box(0, 0, span, span),
                    db.Vector(um(BLOCK * STEP), 0), db.Vector(0, um(BLOCK * STEP)),
                    db.Point(0, 0), left, db.Vector(um(STEP - SQUARE), um(STEP - SQUARE)), None, db.Box())
    top.fill_region(left, square.cell_index(), db.Box(0, 0, um(SQUARE), um(SQUARE)),
                    step[0], step[1], db.Point(0, 0), None, db.Vector(0, 0), None, db.Box())
    print(f'metal fill: layer {metal}, {free.area() * dbu * dbu / 1e6:.3f} mm2 free', flush=True)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
