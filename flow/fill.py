import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--margin", type=float, default=1.5)
parser.add_argument("--seal_margin", type=float, default=5.0)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


def box(x1, y1, x2, y2):
    return db.Box(um(x1), um(y1), um(x2), um(y2))


# Area inside the seal ring. Every device shape lies inside a cell's outline, so the outlines,
# widened by the largest of the fill rules' spacings to devices and wells, keep the fill away from
# them. The seal ring, a cell that spans the die, is kept out by its own margin instead, and the
# metal fill's arrays, which hold no device layer, are left out.
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inside = seal.holes().merged().sized(-um(args.seal_margin))
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring") or name.startswith("VIA") or name.endswith("_FILL_CELL"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()
free = inside - outlines.sized(um(args.margin))
free.merge()

# Fill cells with the kit's filler shapes: Activ squares in staggered rows at its steps, and GatPoly
# bars at a closer step than its own, which left the global GatPoly density under 15%.
activ_fill = layout.create_cell("activ_fill")
activ_fill.shapes(layout.layer(1, 22)).insert(box(0, 0, 3.4, 3.4))
gatpoly_fill = layout.create_cell("gatpoly_fill")
gatpoly_fill.shapes(layout.layer(5, 22)).insert(box(0, 0, 5.0, 1.4))

origin = db.Point(free.bbox().left, free.bbox().bottom)
top.fill_region(free, activ_fill.cell_index(), box(-0.8, 0, 4.2, 3.4), db.Vector(um(5.0), um(2.5)),
                db.Vector(0, um(5.0)), origin, None, db.Vector(), None, db.Box())
top.fill_region(free, gatpoly_fill.cell_index(), box(0, -1.0, 5.0, 2.4), db.Vector(um(6.0), 0),
                db.Vector(um(3.0), um(2.5)), origin, None, db.Vector(), None, db.Box())

activ = db.Region(top.begin_shapes_rec(layout.layer(1, 0))) + db.Region(top.begin_shapes_rec(layout.layer(1, 22)))
gatpoly = db.Region(top.begin_shapes_rec(layout.layer(5, 0))) + db.Region(top.begin_shapes_rec(layout.layer(5, 22)))
chip = inside.area()
print(f"Activ density {100.0 * activ.merged().area() / chip:.1f}%, GatPoly density {100.0 * gatpoly.merged().area() / chip:.1f}%")
layout.write(args.output)
