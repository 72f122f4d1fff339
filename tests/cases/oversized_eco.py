#!/usr/bin/env python3
# A copy of the ECO's change list with added buffers for 4% of the start
# cells and one more, which the ECO size check must reject.
#   oversized_eco.py CHANGES FIGURES COPY
import math
import sys

changes, figures, copy = sys.argv[1:4]

start_cells = int(dict(line.split() for line in open(figures) if line.strip())["start_cells"])
extra = math.floor(0.04 * start_cells) + 1
with open(copy, "w") as out:
    out.write(open(changes).read())
    for index in range(extra):
        out.write(f"added oversized_case_{index} sg13g2_buf_1\n")
print(f"added {extra} buffers to a copy of the change list")
