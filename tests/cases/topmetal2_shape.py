# A copy of the final GDS with one 10 x 10 um TopMetal2 square in the top
# cell, which the TopMetal2 check must reject.
#   klayout -b -r tests/cases/topmetal2_shape.py -rd gds=FILE -rd copy=FILE
import pya

layout = pya.Layout()
layout.read(gds)  # noqa: F821, set by klayout -rd
top = layout.top_cell()
layer = layout.layer(134, 0)
top.shapes(layer).insert(pya.DBox(100.0, 100.0, 110.0, 110.0))
layout.write(copy)  # noqa: F821
print(f"added a TopMetal2 square to {top.name}")
