#!/usr/bin/env python3
# A copy of the ECO level's views whose netlist holds one more buffer, on the
# first wire, than the change list names, which the views comparison must
# reject.
#   extra_buffer.py VIEWS COPY
import os
import re
import sys

views, copy = sys.argv[1:3]

os.makedirs(copy, exist_ok=True)
for name in os.listdir(views):
    target = os.path.join(copy, name)
    if os.path.lexists(target):
        os.remove(target)
    if name != "fofb.v":
        os.symlink(os.path.relpath(os.path.join(views, name), copy), target)

text = open(os.path.join(views, "fofb.v")).read()
wire = re.search(r"^ wire (\S+);$", text, re.MULTILINE)
if wire is None:
    sys.exit("no wire in the netlist")
net = wire.group(1)
buffer = f" wire extra_case_net;\n sg13g2_buf_1 extra_case_buffer (.A({net}),\n    .X(extra_case_net));\n"
text, count = re.subn(r"^endmodule", buffer + "endmodule", text, count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit("no endmodule in the netlist")
open(os.path.join(copy, "fofb.v"), "w").write(text)
print(f"added extra_case_buffer on {net} to a copy of the netlist")
