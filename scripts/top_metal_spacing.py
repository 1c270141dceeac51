#!/usr/bin/env python3
"""TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR) on a GDS.

A TopMetal2 line wider than 5.0 um needs 5.0 um of space to any TopMetal2 shape that runs beside
it for more than 50.0 um, outside inductor regions. The kit's KLayout deck states the rule as a
separation between TopMetal2 and its own wide part, which finds no marker even on two 10 um
lines 2 um apart (KLayout 0.30.8). Here the edges that bound the wide part are checked against
every TopMetal2 edge instead. The run first checks its own cases, each of which
must give its stated count, and fails on any marker, on a missing GDS or top cell, and on a
top cell with no TopMetal2.

Usage: top_metal_spacing.py --gds FILE --top CELL --out DIR
"""
import argparse
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDTH = 5.0
SPACE = 5.0
RUN = 50.0

# (name, boxes in um, markers expected)
CASES = [
    ("two 10 um lines 2 um apart over 100 um", [(0, 0, 100, 10), (0, 12, 100, 22)], 1),
    ("10 um and 3 um lines 2.5 um apart over 100 um", [(0, 0, 100, 10), (0, 12.5, 100, 15.5)], 1),
    ("10 um line beside a narrow arm of a wide shape", [(0, 0, 100, 10), (0, 12, 100, 14), (0, 14, 10, 40)], 1),
    ("two 3 um lines 2 um apart over 100 um", [(0, 0, 100, 3), (0, 5, 100, 8)], 0),
    ("two 10 um lines 5 um apart over 100 um", [(0, 0, 100, 10), (0, 15, 100, 25)], 0),
    ("two 10 um lines 2 um apart over 40 um", [(0, 0, 40, 10), (0, 12, 40, 22)], 0),
    ("two 10 um lines 2 um apart overlapping by 40 um", [(0, 0, 100, 10), (60, 12, 160, 22)], 0),
    ("10 um line beside the ends of two stubs", [(0, 0, 100, 10), (20, 12, 30, 50), (60, 12, 70, 50)], 0),
    ("two 5.0 um lines 2 um apart over 100 um", [(0, 0, 100, 5), (0, 7, 100, 12)], 0),
]


def markers(metal, dbu):
    """Marker boxes, one for each pair of facing edges, in database units."""
    metal = metal.merged()
    half = int(round(WIDTH / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    edges = metal.edges()
    wide_edges = edges & wide.edges()
    pairs = wide_edges.separation_check(edges, int(round(SPACE / dbu)), False, db.Metrics.Euclidian, None,
                                        int(round(RUN / dbu)) + 1, None)
    # a pair of wide lines is found once from each side
    boxes = {}
    for pair in pairs.each():
        box = pair.bbox()
        boxes[(box.left, box.bottom, box.right, box.top)] = box
    return sorted(boxes.values(), key=lambda box: (box.left, box.bottom))


def self_test():
    failed = False
    for name, boxes, expected in CASES:
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(*[int(round(value * 1000)) for value in box]))
        found = len(markers(region, 0.001))
        state = "ok" if found == expected else "WRONG"
        print(f"case {state}: {name}: {found} markers, {expected} expected")
        failed = failed or found != expected
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not self_test():
        sys.exit("top_metal_spacing: the check's own cases give wrong counts")
    if not os.path.isfile(args.gds):
        sys.exit(f"top_metal_spacing: no GDS {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"top_metal_spacing: no cell {args.top} in {args.gds}")
    top = layout.cell(args.top)
    metal = db.Region(top.begin_shapes_rec(layout.layer(*TOP_METAL2)))
    if metal.is_empty():
        sys.exit(f"top_metal_spacing: no TopMetal2 in {args.top}")
    inductor = db.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
    found = markers(metal - inductor, layout.dbu)

    lines = [f"TopMetal2 space beside lines wider than {WIDTH} um over runs of more than {RUN} um: "
             f"{len(found)} markers under {SPACE} um"]
    for box in found:
        center = box.center()
        lines.append(f"  marker at ({center.x * layout.dbu:.2f}, {center.y * layout.dbu:.2f}) um, "
                     f"{box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f} um")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "top_metal_spacing.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(("FAIL" if found else "PASS") + f" TopMetal2 space beside wide lines on {args.gds}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
