# Nothing may be drawn on TopMetal2 (GDS layer 134) or its vias (TopVia2, 133),
# which belong to the chip.
#   klayout -b -r scripts/check_tm2.py -rd gds=FILE
import sys

import pya

LAYERS = {134: "TopMetal2", 133: "TopVia2"}

try:
    layout = pya.Layout()
    layout.read(gds)  # noqa: F821, set by klayout -rd
except Exception as error:
    print(f"TM2 FAIL: cannot read the GDS: {error}")
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print(f"TM2 FAIL: {len(layout.top_cells())} top cells")
    sys.exit(1)
top = layout.top_cell()

found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in LAYERS:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        if found < 10:
            box = shapes.shape().bbox().transformed(shapes.trans())
            print(f"  {LAYERS[info.layer]} {info.layer}/{info.datatype} in {shapes.cell().name}: {box}")
        found += 1
        shapes.next()

if found:
    print(f"TM2 FAIL: {found} shapes on TopMetal2 or TopVia2 in {top.name}")
    sys.exit(1)
print(f"TM2 PASS: nothing on TopMetal2 or TopVia2 in {top.name}")
