#!/usr/bin/env python3
# At most 4% of the routed base's instances (fill aside) may be resized, added
# or moved by the ECO rounds. The round writes one line for each touched cell.
#   check_eco_size.py CHANGES FIGURES
import sys

LIMIT_PCT = 4.0

changes_path, figures_path = sys.argv[1:3]


def fail(message):
    print(f"ECO SIZE FAIL: {message}")
    sys.exit(1)


try:
    figures = dict(line.split() for line in open(figures_path) if line.strip())
    start_cells = int(figures["start_cells"])
except (OSError, ValueError, KeyError) as error:
    fail(f"no start cell count in {figures_path}: {error}")
if start_cells <= 0:
    fail(f"start cell count {start_cells}")

touched = {}
try:
    lines = open(changes_path).read().splitlines()
except OSError as error:
    fail(f"cannot read {changes_path}: {error}")
for number, line in enumerate(lines, 1):
    fields = line.split()
    if not fields:
        continue
    if fields[0] not in ("added", "resized", "moved") or len(fields) < 2:
        fail(f"{changes_path}:{number}: unparsed line '{line}'")
    touched.setdefault(fields[1], set()).add(fields[0])

counts = {kind: sum(kind in kinds for kinds in touched.values()) for kind in ("added", "resized", "moved")}
percent = 100.0 * len(touched) / start_cells
summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
print(f"{len(touched)} of {start_cells} instances touched ({percent:.3f}%): {summary}")
if percent > LIMIT_PCT:
    fail(f"{percent:.3f}% of instances touched, limit {LIMIT_PCT}%")
print(f"ECO SIZE PASS: within {LIMIT_PCT}%")
