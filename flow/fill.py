import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--margin", type=float, default=1.5)
parser.add_argument("--seal_margin", type=float, default=5.0)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


def box(x1, y1, x2, y2):
    return db.Box(um(x1), um(y1), um(x2), um(y2))


def shapes(layer, datatype):
    return db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


# Area inside the seal ring. Every device shape lies inside a cell's outline, so the outlines,
# widened by the largest of the fill rules' spacings to devices and wells, keep the fill away from
# them. The seal ring, a cell that spans the die, is kept out by its own margin instead, and the
# metal fill's arrays, which hold no device layer, are left out.
seal = shapes(39, 0)
inside = seal.holes().merged().sized(-um(args.seal_margin))
pad_cells = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")
outlines = db.Region()
macros = db.Region()
pad_ring = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring") or name.startswith("VIA") or name.endswith("_FILL_CELL"):
        continue
    outlines.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    elif name.startswith(pad_cells):
        pad_ring.insert(instance.bbox())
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

activ = shapes(1, 0) + shapes(1, 22)
gatpoly = shapes(5, 0) + shapes(5, 22)
chip = inside.area()
print(f"Activ density {100.0 * activ.merged().area() / chip:.1f}%, GatPoly density {100.0 * gatpoly.merged().area() / chip:.1f}%")

# Metal1 to Metal5 fill. The kit's fill puts squares on one fixed grid, which leaves the free space
# between routed wires almost empty, and 800 um windows over the routed core then fell under 25%.
# Open areas take squares at a 2.5 um step: 1.6 um (41%) keeps the global density under 60% on the
# lightly routed layers, and Metal2, which has little metal outside the core, takes 1.9 um (58%)
# to stay above its global 35%. The narrow space between wires is cut at a 5 um step only, and
# every piece of it at least 1 um wide stays.
# Dropping the parts under 1 um wide leaves pieces as close as the neck that joined them, so the
# pieces closer than the fill space are cut back from each other, and any pair still too close
# after that is dropped.
# The SRAMs are closed to fill up to Metal4, since their GDS leaves some bit-cell wrappers empty,
# and the pad ring is closed on every layer.
metal_layers = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
open_squares = {1: 1.6, 2: 1.9, 3: 1.6, 4: 1.6, 5: 1.6}
space = 0.45
filler_space = 0.6
piece_space = 0.42
min_width = 1.0
open_width = 4.0


def grid(square, pitch):
    squares = db.Region()
    for column in range(inside.bbox().width() // um(pitch) + 1):
        for row in range(inside.bbox().height() // um(pitch) + 1):
            x = inside.bbox().left + column * um(pitch)
            y = inside.bbox().bottom + row * um(pitch)
            squares.insert(db.Box(x, y, x + um(square), y + um(square)))
    return squares


open_grids = {square: grid(square, 2.5) for square in set(open_squares.values())}
narrow_grid = grid(4.4, 5.0)

devices = shapes(26, 0).sized(um(1.0)) + shapes(160, 0)
for level, number in metal_layers.items():
    closed = devices + shapes(number, 22).sized(um(filler_space)) + shapes(number, 23) + shapes(number, 24) \
        + pad_ring.sized(um(space))
    if level <= 4:
        closed += macros.sized(um(space))
    closed.merge()

    # Tile edges fall 0.3 um before every 250 um, in a gap of both grids, so no square is cut.
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = args.threads
    for datatype, input_name in ((0, "drawn"), (2, "pins")):
        shape_iterator = top.begin_shapes_rec(layout.layer(number, datatype))
        for pad_cell in pad_cells:
            shape_iterator.unselect_cells(pad_cell + "*")
        if level <= 4:
            shape_iterator.unselect_cells("RM_IHPSG13*")
        processor.input(input_name, shape_iterator)
    processor.input("closed", closed)
    processor.input("inside", inside)
    processor.input("open_grid", open_grids[open_squares[level]])
    processor.input("narrow_grid", narrow_grid)
    metal_fill = db.Region()
    processor.output("fill", metal_fill)
    processor.tile_size(250.0, 250.0)
    processor.tile_origin(inside.bbox().left * layout.dbu - 0.3, inside.bbox().bottom * layout.dbu - 0.3)
    processor.tile_border(10.0, 10.0)
    processor.var("border", um(10.0))
    processor.var("space", um(space))
    processor.var("filler_space", um(filler_space))
    processor.var("half", um(min_width) / 2)
    processor.var("open_half", um(open_width) / 2)
    processor.var("piece_space", um(piece_space))
    processor.var("grid", um(0.005))
    processor.queue("""
        var free = (inside & _tile.sized(border)) - (drawn + pins).sized(space) - closed;
        var wide = free.sized(-open_half).sized(open_half);
        var narrow = free - wide.sized(filler_space);
        var pieces = ((wide & open_grid) + (narrow & narrow_grid)).sized(-half).sized(half);
        var crowded = pieces.space_check(piece_space).polygons(1).extents().sized(piece_space).snapped(grid, grid);
        var trimmed = (pieces - crowded).sized(-half).sized(half);
        var spaced = trimmed - trimmed.interacting(trimmed.space_check(piece_space).polygons(1));
        _output(fill, spaced & _tile, false)
    """)
    processor.execute(f"Metal{level} fill")

    # pieces that pinch under 1 um across a corner are dropped
    pinches = metal_fill.width_check(um(min_width)).edges()
    metal_fill -= metal_fill.interacting(pinches)
    top.shapes(layout.layer(number, 22)).insert(metal_fill)
    print(f"Metal{level} fill {100.0 * metal_fill.area() / chip:.1f}% of the area inside the seal ring")

layout.write(args.output)
