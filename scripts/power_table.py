#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict

FLIP_FLOP = re.compile(r"sg13g2_(sdf|df|dl[hl])")
MEMORY = re.compile(r"RM_IHPSG13_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# clock-tree cell kinds: name pattern, clock input pins, output pin
TREE_KINDS = [
    ("buffer", re.compile(r"sg13g2_(buf|clkbuf)_"), ("A",), "X"),
    ("inverter", re.compile(r"sg13g2_(inv|clkinv)_"), ("A",), "Y"),
    ("delay", re.compile(r"sg13g2_dly"), ("A",), "X"),
    ("mux", re.compile(r"sg13g2_mux2_"), ("A0", "A1"), "X"),
    ("gate", re.compile(r"sg13g2_s?lgcp_"), ("CLK",), "GCLK"),
]
CLASSES = ["flip-flops", "clock tree", "other logic", "memories"]


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    cells = {}
    pins = {}
    assigns = []
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s+|[^()]*?)\s*\)")
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3:
            continue
        if words[0] == "assign":
            left, _, right = statement.split(None, 1)[1].partition("=")
            assigns.append((net_name(left), net_name(right)))
            continue
        if words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        cell = words[0]
        rest = statement.split(None, 1)[1].lstrip()
        if rest.startswith("\\"):
            name, rest = rest[1:].split(None, 1)
        else:
            match = re.match(r"([^\s(]+)\s*(.*)", rest, re.S)
            name, rest = match.group(1), match.group(2)
        if not rest.lstrip().startswith("("):
            raise Failure(f"{path}: cannot read the statement of {name}")
        cells[name] = cell
        pins[name] = {pin: net_name(net) for pin, net in pin_pattern.findall(rest)}
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells, pins, assigns


def tree_kind(cell):
    for kind, pattern, inputs, output in TREE_KINDS:
        if pattern.match(cell):
            return kind, inputs, output
    return None


# forward from the clock ports through buffers, inverters, delay cells,
# multiplexers and gates; each tree cell keeps the nearest gate above it
def trace_clock_tree(cells, pins, assigns, ports):
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))
    aliases = defaultdict(list)
    for left, right in assigns:
        aliases[right].append(left)

    tree = {}
    stack = [(port, None) for port in ports]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for alias in aliases.get(net, []):
            stack.append((alias, gate))
        for name, pin in loads.get(net, []):
            found = tree_kind(cells[name])
            if not found or FLIP_FLOP.match(cells[name]):
                continue
            kind, inputs, output = found
            if pin not in inputs:
                continue
            tree[name] = (kind, gate)
            next_net = pins[name].get(output)
            if next_net:
                stack.append((next_net, name if kind == "gate" else gate))
    return tree


def read_power(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(file, start=2):
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: power is not a number")
            internal, switching, leakage, total = values
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-12):
                raise Failure(f"{path}:{number}: components do not add up to total_w")
            rows.append((fields[0], fields[1], total))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def unit_of(name, cell, tree):
    if name in tree:
        kind, gate = tree[name]
        if kind == "gate":
            return name.split(".")[0]
        return gate.split(".")[0] if gate else "clock"
    if "." in name:
        return name.split(".")[0]
    return "top" if FLIP_FLOP.match(cell) else "flat"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--level", default="")
    parser.add_argument("--report", help="sign-off report.json whose power_mw the table must match")
    parser.add_argument("--clock-ports", default="clk_core clk_slow clk_scan")
    args = parser.parse_args()

    try:
        rows = read_power(args.instances)
        cells, pins, assigns = read_netlist(args.netlist)
        ports = args.clock_ports.split()
        for port in ports:
            if not any(port in connections.values() for connections in pins.values()):
                raise Failure(f"{args.netlist}: clock port {port} reaches no instance")
        tree = trace_clock_tree(cells, pins, assigns, ports)

        # the power table and the netlist must hold the same instances
        listed = set()
        for name, cell, _ in rows:
            if name in listed:
                raise Failure(f"{args.instances}: {name} is listed twice")
            listed.add(name)
            if name in cells:
                if cells[name] != cell:
                    raise Failure(f"{name} is {cell} in {args.instances} but {cells[name]} in {args.netlist}")
            elif not PHYSICAL.match(cell):
                raise Failure(f"{name} ({cell}) is not in {args.netlist}")
        missing = [name for name in cells if name not in listed]
        if missing:
            raise Failure(f"{len(missing)} instances of {args.netlist} are not in {args.instances}, {missing[0]} first")

        by_class = defaultdict(float)
        class_count = defaultdict(int)
        by_kind = defaultdict(float)
        kind_count = defaultdict(int)
        by_origin = defaultdict(float)
        origin_count = defaultdict(int)
        by_unit = defaultdict(lambda: defaultdict(float))
        flip_flops = defaultdict(int)
        file_total = 0.0
        for name, cell, total in rows:
            file_total += total
            if FLIP_FLOP.match(cell):
                kind = "flip-flops"
            elif MEMORY.match(cell):
                kind = "memories"
            elif name in tree:
                kind = "clock tree"
                by_kind[tree[name][0]] += total
                kind_count[tree[name][0]] += 1
                if tree[name][0] not in ("gate", "mux"):
                    origin = re.match(r"[A-Za-z]*", name).group()
                    by_origin[origin] += total
                    origin_count[origin] += 1
            else:
                kind = "other logic"
            by_class[kind] += total
            class_count[kind] += 1
            unit = unit_of(name, cell, tree)
            by_unit[unit][kind] += total
            if kind == "flip-flops":
                flip_flops[unit] += 1

        class_total = sum(by_class.values())
        if not math.isclose(class_total, file_total, rel_tol=1e-9):
            raise Failure(f"classes add up to {class_total * 1e3:.6f} mW, the file to {file_total * 1e3:.6f} mW")
        unit_total = sum(sum(values.values()) for values in by_unit.values())
        if not math.isclose(unit_total, file_total, rel_tol=1e-9):
            raise Failure(f"units add up to {unit_total * 1e3:.6f} mW, the file to {file_total * 1e3:.6f} mW")
        if args.report:
            with open(args.report) as file:
                reported = json.load(file)["figures"]["power_mw"]
            if not math.isclose(reported, file_total * 1e3, rel_tol=1e-6):
                raise Failure(f"{args.report} gives {reported:.6f} mW, {args.instances} adds up to {file_total * 1e3:.6f} mW")
    except (OSError, KeyError, ValueError, Failure) as error:
        print(f"POWER TABLE FAIL {error}")
        return 1

    mw = lambda watts: f"{watts * 1e3:9.3f}"
    title = f"power {args.level}".rstrip()
    print(f"{title}: {args.instances}, {len(rows)} instances; clock tree from {args.netlist} ({' '.join(ports)})")
    print()
    print(f"{'class':<28} {'cells':>7} {'mW':>9} {'share':>7}")
    for kind in CLASSES:
        print(f"{kind:<28} {class_count[kind]:7d} {mw(by_class[kind])} {by_class[kind] / file_total:7.1%}")
        if kind == "clock tree":
            for tree_kind_name, *_ in TREE_KINDS:
                if kind_count[tree_kind_name]:
                    print(f"  {tree_kind_name:<26} {kind_count[tree_kind_name]:7d} {mw(by_kind[tree_kind_name])}")
            for origin in sorted(by_origin, key=lambda origin: -by_origin[origin]):
                print(f"  {origin + '* cells':<26} {origin_count[origin]:7d} {mw(by_origin[origin])}")
    print(f"{'total':<28} {len(rows):7d} {mw(file_total)}")
    print()

    # gated subtrees go with their gate's unit, the shared tree to "clock";
    # cells named without hierarchy are "top" for registers, "flat" otherwise
    print(f"{'unit':<20} {'flip-flops':>10} {'ff mW':>9} {'uW/ff':>7} {'tree mW':>9} {'logic mW':>9} "
          f"{'memory mW':>9} {'total mW':>9} {'uW/ff all':>9}")
    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    for unit in units:
        values = by_unit[unit]
        total = sum(values.values())
        count = flip_flops[unit]
        per_flop = f"{values['flip-flops'] / count * 1e6:7.2f}" if count else f"{'-':>7}"
        per_flop_all = f"{total / count * 1e6:9.2f}" if count else f"{'-':>9}"
        print(f"{unit:<20} {count:10d} {mw(values['flip-flops'])} {per_flop} {mw(values['clock tree'])} "
              f"{mw(values['other logic'])} {mw(values['memories'])} {mw(total)} {per_flop_all}")
    count = sum(flip_flops.values())
    print(f"{'total':<20} {count:10d} {mw(by_class['flip-flops'])} {by_class['flip-flops'] / count * 1e6:7.2f} "
          f"{mw(by_class['clock tree'])} {mw(by_class['other logic'])} {mw(by_class['memories'])} {mw(file_total)} "
          f"{file_total / count * 1e6:9.2f}")
    print("clock: tree cells above the gates; top: flip-flops named without a unit; "
          "flat: other cells named without a unit (flattened logic, flow buffers, ties)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
