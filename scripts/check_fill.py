import argparse
import random
import subprocess
import sys
from pathlib import Path

import klayout.db as db

# Metal(n):filler rules of the layout rules, section 5.18 Metal(n=1-5):filler
min_width = 1.0
max_width = 5.0
fill_space = 0.42
metal_space = 0.42
device_space = 1.0
grid = 0.005
metal_layers = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
trans_layer = (26, 0)
seal_layer = (39, 0)
root = Path(__file__).resolve().parent.parent


def check(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()

    def region(layer, datatype):
        return db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))

    def um(value):
        return int(round(value / layout.dbu))

    trans = region(*trans_layer)
    counts = {}
    pieces = {}
    for level, number in metal_layers.items():
        fill = region(number, 22)
        metal = region(number, 0)
        pieces[level] = fill.count()
        counts[f"M{level}Fil.a1"] = fill.width_check(um(min_width)).count()
        counts[f"M{level}Fil.a2"] = fill.with_bbox_max(0, um(max_width) + 1, True).count()
        # space_check also reports pieces that touch at a corner
        counts[f"M{level}Fil.b"] = fill.space_check(um(fill_space)).count()
        counts[f"M{level}Fil.c"] = fill.separation_check(metal, um(metal_space)).count() + (fill & metal).count()
        counts[f"M{level}Fil.d"] = fill.separation_check(trans, um(device_space)).count() + (fill & trans).count()
        counts[f"M{level}Fil.grid"] = fill.grid_check(um(grid), um(grid)).count() + fill.non_rectilinear().count()
    for rule, count in counts.items():
        print(f"{rule} {count}")
    for level, count in pieces.items():
        print(f"Metal{level} fill pieces {count}")
    return counts, pieces


def write_window(path, seed=7):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fill_window")

    def um(value):
        return int(round(value / layout.dbu))

    def insert(layer, box):
        step = um(grid)
        corners = [step * round(value / layout.dbu / step) for value in (box.left, box.bottom, box.right, box.top)]
        top.shapes(layout.layer(*layer)).insert(db.Box(*corners))

    # the fill script's tiling needs more than one 250 um tile
    size = 300.0
    seal = db.DPolygon(db.DBox(0, 0, size, size))
    seal.insert_hole(db.DBox(10, 10, size - 10, size - 10))
    top.shapes(layout.layer(*seal_layer)).insert(seal.to_itype(layout.dbu))
    insert(trans_layer, db.DBox(150, 150, 152, 151))

    # Channels of 1.6 um between wire pairs, each narrowed in every 5 um grid square by a stub
    # from each side. The stubs' keep-outs overlap by 0.05 to 0.40 um, which leaves two pieces
    # that far apart once the neck under 1 um is dropped. The grid starts 15 um from the corner.
    overlaps = [0.05 * step for step in range(1, 9)]
    for level, number in metal_layers.items():
        for row in range(10):
            base = 15.0 + 5.0 * row
            insert((number, 0), db.DBox(20.0, base + 0.8, 280.0, base + 1.0))
            insert((number, 0), db.DBox(20.0, base + 3.5, 280.0, base + 3.7))
            for column in range(1, 53):
                below = 15.0 + 5.0 * column + 1.5
                above = below + 1.1 - overlaps[(row + column + level) % len(overlaps)]
                insert((number, 0), db.DBox(below, base + 1.0, below + 0.2, base + 1.4))
                insert((number, 0), db.DBox(above, base + 3.1, above + 0.2, base + 3.5))

    # Above them, routing-like wires: tracks at the routing pitch, each filled with segments of
    # random length and gap that end on via pads.
    generator = random.Random(seed)
    for level, number in metal_layers.items():
        width = 0.16 if level == 1 else 0.2
        pitch = 0.42 if level == 1 else 0.48
        horizontal = level % 2 == 1
        low, high = (75.0, size - 20.0) if horizontal else (20.0, size - 20.0)
        track = low
        while track < high:
            if generator.random() < 0.35:
                track += pitch * generator.randint(2, 12)
                continue
            position = (20.0 if horizontal else 75.0) + generator.uniform(0.0, 6.0)
            while position < size - 20.0:
                end = min(position + generator.uniform(1.0, 18.0), size - 20.0)
                wire = db.DBox(position, track - width / 2, end, track + width / 2)
                pads = [db.DBox(tip - 0.145, track - 0.145, tip + 0.145, track + 0.145) for tip in (position, end)]
                for box in [wire] + pads:
                    insert((number, 0), box if horizontal else box.transformed(db.DTrans(db.DTrans.M45)))
                position = end + generator.uniform(0.5, 12.0)
            track += pitch

        # a pin, which the fill script reads apart from the drawn metal
        insert((number, 2), wire if horizontal else wire.transformed(db.DTrans(db.DTrans.M45)))
    layout.write(str(path))


def write_faulty(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fill_faults")

    def insert(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))

    # one fault a rule: 0.3 um space, a corner touch, a 0.8 um wide piece, 6 um wide, 0.3 um to a
    # wire, 0.5 um to a device, off the 5 nm grid
    insert((10, 22), 0.0, 0.0, 2.0, 2.0)
    insert((10, 22), 2.3, 0.0, 4.3, 2.0)
    insert((30, 22), 0.0, 0.0, 2.0, 2.0)
    insert((30, 22), 2.0, 2.0, 4.0, 4.0)
    insert((50, 22), 0.0, 0.0, 0.8, 3.0)
    insert((67, 22), 0.0, 0.0, 6.0, 2.0)
    insert((8, 22), 0.0, 0.0, 2.0, 2.0)
    insert((8, 0), 2.3, 0.0, 2.5, 6.0)
    insert((10, 22), 10.0, 0.0, 12.0, 2.0)
    insert(trans_layer, 12.5, 0.0, 13.0, 1.0)
    insert((67, 22), 40.0, 0.0, 42.002, 2.0)
    layout.write(str(path))
    return ["M2Fil.b", "M3Fil.b", "M4Fil.a1", "M5Fil.a2", "M1Fil.c", "M2Fil.d", "M5Fil.grid"]


parser = argparse.ArgumentParser()
parser.add_argument("layout", nargs="?", help="filled GDS to check")
parser.add_argument("--window", metavar="WORK", help="fill a generated routed window and check it")
parser.add_argument("--fill", default=str(root / "flow" / "fill.py"), help="fill script for --window")
parser.add_argument("--self-test", metavar="WORK", help="a layout with one fault a rule must fail")
args = parser.parse_args()

if args.self_test:
    work = Path(args.self_test)
    work.mkdir(parents=True, exist_ok=True)
    expected = write_faulty(work / "faults.gds")
    counts, _ = check(work / "faults.gds")
    missed = [rule for rule in expected if counts[rule] == 0]
    if missed:
        print(f"FILL FAIL: the check missed faults placed for {' '.join(missed)}")
        sys.exit(1)
    print("self-test: the check failed on the faulty layout, as it must")
    sys.exit(0)

if args.window:
    work = Path(args.window)
    work.mkdir(parents=True, exist_ok=True)
    write_window(work / "window.gds")
    subprocess.run([sys.executable, args.fill, "--input", str(work / "window.gds"), "--output", str(work / "window_filled.gds"),
                    "--threads", "4"], check=True)
    path = work / "window_filled.gds"
elif args.layout:
    path = Path(args.layout)
else:
    parser.error("give a layout, --window or --self-test")

counts, pieces = check(path)
failed = [rule for rule, count in counts.items() if count]
empty = [f"Metal{level}" for level, count in pieces.items() if count == 0]
if empty:
    print(f"FILL FAIL: no fill on {' '.join(empty)} in {path}")
    sys.exit(1)
if failed:
    print(f"FILL FAIL: {' '.join(failed)}")
    sys.exit(1)
print("FILL PASS")
