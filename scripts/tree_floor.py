#!/usr/bin/env python3
"""Fanout floor of the clk_core tree from the table of make clock-tree-table.

The kit's Liberty allows a fanout of 8, and the sign-off check holds the clock
tree to it. A clock gate's subtree over n sinks therefore needs at least
ceil(n/8) leaf drivers, and again ceil(k/8) drivers over k of them until the
gate itself can drive the rest. This report sums that floor over every gate in
the table and sets it beside the cells the tree has below its gates. The cells
above and beside the gates (multiplexer, trunk, branches, taps, memory
buffers and the free registers' local trees) and the gates themselves are
taken as they are.

Usage: tree_floor.py TABLE
Exit status 1, with a line starting TREE FLOOR FAIL, when the table lacks the
clk_core summary or the gate section, or when its counts disagree.
"""
import math
import re
import sys

FANOUT = 8


def fail(message):
    print(f"TREE FLOOR FAIL: {message}")
    sys.exit(1)


def floor_cells(sinks):
    """Fewest drivers below a root of fanout FANOUT over sinks loads."""
    cells = 0
    while sinks > FANOUT:
        sinks = math.ceil(sinks / FANOUT)
        cells += sinks
    return cells


def main():
    if len(sys.argv) != 2:
        fail("usage: tree_floor.py TABLE")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    core = re.search(r"^root clk_core:.*?^  all\s+(\d+)\s+(\d+)\s+[0-9.]+$", text, re.M | re.S)
    if not core:
        fail("no clk_core summary row")
    tree_cells, sinks = int(core.group(1)), int(core.group(2))

    header = re.search(r"^clock gates: (\d+)$", text, re.M)
    if not header:
        fail("no clock gate section")
    declared = int(header.group(1))
    section = text[header.end():]
    end = re.search(r"^flip-flops below a clock gate: (\d+)$", section, re.M)
    if not end:
        fail("the clock gate section has no closing count")
    rows = []
    for line in section[: end.start()].splitlines():
        if not line.strip() or line.lstrip().startswith("gate "):
            continue
        match = re.fullmatch(r"  (\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", line)
        if not match:
            fail(f"unparsed gate row: {line!r}")
        rows.append((match.group(1), int(match.group(3)), int(match.group(4)) + int(match.group(5))))
    if len(rows) != declared:
        fail(f"{len(rows)} gate rows read, {declared} declared")
    gated_flops = sum(int(re.fullmatch(r"  \S+\s+\d+\s+\d+\s+(\d+)\s+\d+", line).group(1))
                      for line in section[: end.start()].splitlines()
                      if re.fullmatch(r"  \S+\s+\d+\s+\d+\s+(\d+)\s+\d+", line))
    if gated_flops != int(end.group(1)):
        fail(f"gate rows hold {gated_flops} flip-flops, the section states {end.group(1)}")

    below = sum(cells for _, cells, _ in rows)
    floor = sum(floor_cells(loads) for _, _, loads in rows)
    rest = tree_cells - below - declared
    if rest < 0:
        fail(f"{below} cells below {declared} gates exceed the tree's {tree_cells}")

    print(f"clk_core tree: {tree_cells} cells over {sinks} sinks")
    print(f"  clock gates                                  {declared:6d}")
    print(f"  cells below the gates                        {below:6d}")
    print(f"  fanout-{FANOUT} floor below the gates              {floor:6d}")
    print(f"  cells above and beside the gates             {rest:6d}")
    print(f"tree with the gates' subtrees at the floor:    {rest + declared + floor:6d}")
    worst = sorted(rows, key=lambda row: row[1] - floor_cells(row[2]), reverse=True)[:5]
    print("gates furthest above their floor (cells, floor, sinks):")
    for name, cells, loads in worst:
        print(f"  {name} {cells} {floor_cells(loads)} {loads}")


if __name__ == "__main__":
    main()
