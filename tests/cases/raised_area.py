#!/usr/bin/env python3
# A copy of the ECO level's views whose slow model states an area 1% larger
# than the level's own, which the views comparison must reject: the model's
# area may move only by the rounding of its single-precision sum.
#   raised_area.py VIEWS COPY
import os
import re
import sys

views, copy = sys.argv[1:3]

os.makedirs(copy, exist_ok=True)
for name in os.listdir(views):
    target = os.path.join(copy, name)
    if os.path.lexists(target):
        os.remove(target)
    if name != "fofb_slow.lib":
        os.symlink(os.path.relpath(os.path.join(views, name), copy), target)

text = open(os.path.join(views, "fofb_slow.lib")).read()
match = re.search(r"^(\s*area\s*:\s*)([0-9.]+)", text, re.MULTILINE)
if match is None:
    sys.exit("no area in the slow model")
raised = float(match.group(2)) * 1.01
text = text[: match.start(2)] + f"{raised:.3f}" + text[match.end(2):]
open(os.path.join(copy, "fofb_slow.lib"), "w").write(text)
print(f"raised the slow model's area from {match.group(2)} to {raised:.3f} in a copy")
