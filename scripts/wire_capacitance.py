#!/usr/bin/env python3
# Least-squares fit of the extracted wire capacitance of routed nets over their
# length on each layer and their via count, against the flow's estimate.
#   wire_capacitance.py LENGTHS CAPACITANCE
import re
import sys

import numpy

ESTIMATE = {"Metal2": 0.169121, "Metal3": 0.182832, "Metal4": 0.166454, "Metal5": 0.0857431}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

lengths_path, capacitance_path = sys.argv[1:3]

wire_ff = {}
net = None
for line in open(capacitance_path):
    found = re.match(r"Net (\S+)", line)
    if found:
        net = found.group(1)
        continue
    found = re.match(r"\s*Wire capacitance: ([0-9.]+(?:[eE]-?\d+)?)", line)
    if found and net:
        wire_ff[net] = float(found.group(1)) * 1000.0

header = None
rows = []
for line in open(lengths_path):
    fields = line.split()
    if fields and fields[0] == "tool":
        header = fields
        continue
    if not fields or fields[0] != "drt:" or header is None:
        continue
    record = dict(zip(header[1:], fields[1:]))
    if record["net"] not in wire_ff:
        continue
    rows.append(([float(record[f"{layer}_wl"]) for layer in LAYERS] + [float(record["#vias"])],
                 wire_ff[record["net"]], float(record["total_wl"])))
if len(rows) < 100:
    sys.exit(f"only {len(rows)} nets with both length and capacitance")

lengths = numpy.array([row[0] for row in rows])
capacitance = numpy.array([row[1] for row in rows])
total = numpy.array([row[2] for row in rows])
longer = total > 20.0
fit = numpy.linalg.lstsq(lengths[longer], capacitance[longer], rcond=None)[0]
print(f"{int(longer.sum())} nets over 20 um of {len(rows)} read")
print("layer   fitted fF/um  estimate fF/um  median of nets mostly on the layer")
for index, layer in enumerate(LAYERS):
    mostly = longer & (lengths[:, index] > 0.7 * total)
    median = f"{numpy.median(capacitance[mostly] / total[mostly]):.3f} ({int(mostly.sum())} nets)" if mostly.sum() >= 5 else "-"
    estimate = f"{ESTIMATE[layer]:.3f}" if layer in ESTIMATE else "-"
    print(f"{layer:7} {fit[index]:12.3f}  {estimate:>14}  {median}")
print(f"via     {fit[-1]:12.3f} fF each")
