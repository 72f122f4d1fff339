#!/usr/bin/env python3
# A copy of a level's views whose SPEF has lost the section of its first
# net, which the views read-back must reject.
#   cut_spef_net.py VIEWS COPY
import os
import sys

views, copy = sys.argv[1:3]

os.makedirs(copy, exist_ok=True)
for name in os.listdir(views):
    target = os.path.join(copy, name)
    if os.path.lexists(target):
        os.remove(target)
    if name != "fofb.spef":
        os.symlink(os.path.relpath(os.path.join(views, name), copy), target)

names = {}
cut = None
with open(os.path.join(views, "fofb.spef")) as spef, open(os.path.join(copy, "fofb.spef"), "w") as out:
    skipping = False
    for line in spef:
        if cut is None and line.startswith("*D_NET "):
            cut = line.split()[1]
            skipping = True
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        if line.startswith("*") and line[1:2].isdigit():
            index, name = line.split(maxsplit=1)
            names[index] = name.strip()
        out.write(line)
if cut is None:
    sys.exit("no net section in the SPEF")
print(f"cut the section of net {names.get(cut, cut)} from a copy of the SPEF")
