#!/usr/bin/env python3
# A copy of the final netlist in which the second and third flip-flops of
# chain 0 have traded places, which the scan shift check must reject.
#   swapped_scan_flops.py CHAINS_SVH NETLIST COPY
import re
import sys

chains, netlist, copy = sys.argv[1:4]

# the order check names each flip-flop by chain and position
order = {}
for line in open(chains):
    found = re.match(r'\s*check\((\d+), (\d+), dut\.\\(\S+) \.Q', line)
    if found:
        order[(int(found.group(1)), int(found.group(2)))] = found.group(3)
first, second = order[(0, 1)], order[(0, 2)]

# exchange the two instance names
text = open(netlist).read()
names = {"\\" + first + " ": "\\" + second + " ", "\\" + second + " ": "\\" + first + " "}
pattern = re.compile("|".join(re.escape(name) + r"(?=\s*\()" for name in names))
text, count = pattern.subn(lambda match: names[match.group(0)], text)
if count != 2:
    sys.exit(f"expected two instances, replaced {count}")
open(copy, "w").write(text)
print(f"swapped {first} and {second}")
