import sys

import klayout.db as db

# TM2.bR on the drawn layout. A TopMetal2 line wider than 5 um keeps 5 um to any TopMetal2 shape that runs
# beside it for over 50 um. With a second path the script only writes a copy of the layout with a planted fault.
TOPMETAL2 = (134, 0)
SPACE = 5.0
WIDE = 5.0
RUN = 50.0


def topmetal2(layout):
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    return region


def faults(layout):
    dbu = layout.dbu
    metal = topmetal2(layout)

    # A shrink by half the width and a grow back keep only the parts wider than 5 um.
    half = round(WIDE / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(
        wide, round(SPACE / dbu), False, db.Metrics.Projection, None, round(RUN / dbu) + 1, None)
    return metal, wide, pairs


# PLANTED FAULT
# A 6 um line beside the first TopMetal2 strap, 3 um away, over 100 um of its length.
def plant(layout, metal):
    dbu = layout.dbu
    strap = next(iter(metal.each()), None)
    if strap is None:
        sys.exit("TM2 FAIL: no TopMetal2 strap to plant a fault beside")
    box = strap.bbox()
    gap = round(3.0 / dbu)
    width = round(6.0 / dbu)
    length = round(100.0 / dbu)
    if box.height() > box.width():
        line = db.Box(box.right + gap, box.bottom, box.right + gap + width, box.bottom + length)
    else:
        line = db.Box(box.left, box.top + gap, box.left + length, box.top + gap + width)
    layout.top_cell().shapes(layout.layer(*TOPMETAL2)).insert(line)
    print(f"planted a {width * dbu:.1f} um TopMetal2 line at {line.to_dtype(dbu)}")


gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1:
    sys.exit(f"TM2 FAIL: {gds} has {len(layout.top_cells())} top cells")
metal, wide, pairs = faults(layout)
if len(sys.argv) > 2:
    plant(layout, metal)
    layout.write(sys.argv[2])
    sys.exit(0)

print(f"layout {gds}, top cell {layout.top_cell().name}")
print(f"TopMetal2 shapes: {metal.count()}, wider than {WIDE} um: {wide.count()}")
if metal.is_empty():
    sys.exit("TM2 FAIL: the layout has no TopMetal2")
for pair in list(pairs.each())[:10]:
    print(f"  closer than {SPACE} um: {pair.to_dtype(layout.dbu)}")
print(f"FIGURE tm2_spacing_faults {pairs.count()}")
if pairs.count():
    sys.exit(f"TM2 FAIL: {pairs.count()} TopMetal2 pairs closer than {SPACE} um beside a line wider than {WIDE} um")
print("TM2 PASS")
