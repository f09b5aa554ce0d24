"""Wide-line spacing of Metal2 to Metal5 (rule Mn.e of the kit's layout rules, section 5.17).

Two Metal(n) shapes closer than 0.24 um over a parallel run of more than 1.0 um, where at least one
of the two is wider than 0.39 um, break the rule. The kit's KLayout deck runs the rule as a separation
between the layer and its wide part, which reports nothing where the two shapes of a pair are both
wide, as the supply straps are. This check takes every pair closer than 0.24 um over more than 1.0 um
and keeps those with a wide shape on either side of the gap. Pairs whose two sides are both shapes of
the kit's SRAM layouts, which the project takes as black boxes, are counted apart and do not fail.

usage: wide_spacing.py GDS [TOP] [--report FILE]
Prints each marker and 'WIDE SPACING PASS' or 'WIDE SPACING FAIL N'; exits 1 on a fail or when the
GDS, its top cell or a metal layer cannot be read.
"""
import argparse
import sys

import klayout.db as db

LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}
SPACE_UM = 0.24
WIDE_UM = 0.39
RUN_UM = 1.0


def fail(message):
    print(f"wide_spacing: {message}", file=sys.stderr)
    print("WIDE SPACING FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top", nargs="?", default="griffon_bre")
parser.add_argument("--report")
options = parser.parse_args()

layout = db.Layout()
try:
    layout.read(options.gds)
except RuntimeError as error:
    fail(f"cannot read {options.gds}: {error}")
top = layout.cell(options.top)
if top is None:
    fail(f"no cell {options.top} in {options.gds}")
dbu = layout.dbu
space = round(SPACE_UM / dbu)
half_wide = round(WIDE_UM / 2 / dbu)
run = round(RUN_UM / dbu) + 1
probe = 2   # dbu beyond each side of a gap

# The kit's SRAM layouts are black boxes to the project: pairs that lie wholly in them are theirs.
def own_shapes(index):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells("RM_IHPSG13_*")
    return db.Region(shapes)


markers = []
macro_pairs = 0
shapes_read = 0
for name, (number, datatype) in LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        fail(f"no {name} ({number}/{datatype}) in {options.gds}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    shapes_read += metal.count()
    # what is left after shrinking by half the width limit is wider than the limit; grown back it is
    # the wide part of each shape
    wide = metal.sized(-half_wide).sized(half_wide)
    own = own_shapes(index)
    pairs = list(metal.space_check(space, False, db.Metrics.Projection, None, run, None).each())
    # a thin box across each edge of a pair: one side is the gap, which holds no metal, the other its shape
    across = []
    for pair in pairs:
        for edge in (pair.first, pair.second):
            # 1 dbu short of each end, so that a shape that the edge's end meets is not taken for its own
            across.append(db.Box(edge.p1, edge.p2).enlarged(probe if edge.dx() == 0 else -1,
                                                            probe if edge.dy() == 0 else -1))
    boxes = db.Region()
    boxes.merged_semantics = False   # each box stands alone, also where two touch
    for box in across:
        boxes.insert(box)
    on_wide = {box for box in (polygon.bbox() for polygon in boxes.interacting(wide).each())}
    on_own = {box for box in (polygon.bbox() for polygon in boxes.interacting(own).each())}
    for number, pair in enumerate(pairs):
        sides = across[2 * number:2 * number + 2]
        if not any(box in on_wide for box in sides):
            continue
        if not any(box in on_own for box in sides):
            macro_pairs += 1
            continue
        gap = pair.bbox().to_dtype(dbu)
        markers.append((name, gap, pair.distance() * dbu))

if shapes_read == 0:
    fail(f"no metal shapes in {options.top} of {options.gds}")

lines = [f"{name} gap {gap.left:.3f} {gap.bottom:.3f} {gap.right:.3f} {gap.top:.3f} space {distance:.3f} um"
         for name, gap, distance in markers]
for line in lines:
    print(line)
if options.report:
    with open(options.report, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))
print(f"wide_spacing: {len(markers)} marker(s) on Metal2 to Metal5, {shapes_read} merged shapes read; "
      f"{macro_pairs} pair(s) inside the SRAM layouts not counted")
if markers:
    print(f"WIDE SPACING FAIL {len(markers)}")
    sys.exit(1)
print("WIDE SPACING PASS")
