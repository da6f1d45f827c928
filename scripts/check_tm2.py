#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_tm2.py  TopMetal2 wide-line spacing in a block's GDS
# ---------------------------------------------------------------------------
# The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is
# wider than 5 um and they run side by side for over 50 um. The block leaves
# TopMetal2 to the chip, so it must pass with room to spare.
import sys

import klayout.db as db

TOP_METAL_2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

if len(sys.argv) != 2:
    sys.exit("usage: check_tm2.py GDS")

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
if top is None:
    sys.exit(f"check_tm2: FAIL, no top cell in {sys.argv[1]}")
dbu = layout.dbu

layer = layout.find_layer(*TOP_METAL_2)
region = db.Region() if layer is None else db.Region(top.begin_shapes_rec(layer))
region.merge()
print(f"check_tm2: {region.count()} TopMetal2 shapes in {top.name}")

# Wide lines
# A shape is wide where it survives sizing down by half the width limit.
half = int(round(WIDE_UM / 2 / dbu))
wide = region.sized(-half).sized(half)

# Pairs closer than the space limit, with their parallel run
pairs = wide.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection)
pairs += wide.separation_check(region - wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection)
misses = [pair for pair in pairs.each()
          if min(pair.first.length(), pair.second.length()) * dbu > RUN_UM]

for pair in misses[:10]:
    box = pair.bbox()
    print(f"check_tm2: FAIL at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) um, "
          f"run {min(pair.first.length(), pair.second.length()) * dbu:.1f} um")
if misses:
    print(f"check_tm2: FAIL, {len(misses)} wide TopMetal2 pairs closer than {SPACE_UM} um over {RUN_UM} um")
    sys.exit(1)
print(f"check_tm2: PASS, no wide TopMetal2 pair closer than {SPACE_UM} um over {RUN_UM} um")
