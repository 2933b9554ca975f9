"""Top-metal rules of the chip's GDS that the sign-off's DRC leaves unseen.

The sign-off reads no via cut inside a pad cell, and the kit's deck finds no
TM2.bR marker between two wide lines. This check reads the whole GDS, pad
cells included, and holds it to three rules of the SG13G2 Layout Rules
(sections 5.24 TopVia2 and 5.25 TopMetal2):

  TV2.a   every TopVia2 cut is a 0.90 um square
  TV2.b   TopVia2 cuts stand at least 1.06 um apart
  TM2.bR  TopMetal2 shapes stand at least 5.0 um apart where one of them is
          wider than 5.0 um and the two run side by side for more than 50 um

The seal ring's TopVia2 ring is left out, as the kit's deck leaves it out. The
kit has no inductor in this design, so TM2.bR is checked everywhere.

Each rule prints one line, 'rule NAME COUNT', and up to five places; the check
passes only when all three lines are there and every count is 0.

    python3 scripts/top_metal_rules.py --gds build/svendborg_aoi/final.gds --top svendborg_aoi
"""

import argparse
import sys

import klayout.db as db

TOPVIA2 = (133, 0)
TOPMETAL2 = (134, 0)
EDGESEAL = (39, 0)

TV2_WIDTH = 0.90
TV2_SPACE = 1.06
TM2_WIDE = 5.0
TM2_WIDE_SPACE = 5.0
TM2_RUN = 50.0


class Cannot(Exception):
    pass


def region(layout, cell, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index)).merged()


def places(layout, boxes, limit=5):
    out = []
    for box in boxes[:limit]:
        centre = box.center()
        out.append(f"({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f})")
    return ", ".join(out)


def check(gds, top_name):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise Cannot(f"no cell {top_name} in {gds}")
    um = lambda value: int(round(value / layout.dbu))

    via = region(layout, top, TOPVIA2) - region(layout, top, EDGESEAL)
    metal = region(layout, top, TOPMETAL2)
    if via.is_empty() or metal.is_empty():
        raise Cannot(f"{gds} has no TopVia2 or no TopMetal2 in {top_name}")

    results = {}
    side = um(TV2_WIDTH)
    wrong = [polygon.bbox() for polygon in via.each()
             if not polygon.is_box() or polygon.bbox().width() != side or polygon.bbox().height() != side]
    results["TV2.a"] = wrong

    close = via.space_check(um(TV2_SPACE))
    results["TV2.b"] = [pair.bbox() for pair in close.each()]

    wide = metal.sized(-um(TM2_WIDE) // 2).sized(um(TM2_WIDE) // 2)
    pairs = metal.space_check(um(TM2_WIDE_SPACE), False, db.Metrics.Euclidian, None, um(TM2_RUN) + 1, None)
    # each pair's marker, grown by 10 nm so that it overlaps the two lines it lies between
    markers = db.Region([pair.polygon(0) for pair in pairs.each()]).sized(10)
    results["TM2.bR"] = [polygon.bbox() for polygon in markers.interacting(wide).each()]

    failed = False
    for name, boxes in results.items():
        print(f"rule {name} {len(boxes)}" + (f" at {places(layout, boxes)}" if boxes else ""))
        failed = failed or bool(boxes)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        failed = check(args.gds, args.top)
    except (Cannot, RuntimeError, OSError) as error:
        print(f"top metal rules: cannot run: {error}")
        return 2
    print("top metal rules:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
