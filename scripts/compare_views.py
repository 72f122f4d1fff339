#!/usr/bin/env python3
# Compares the ECO level's views with the base's, and the instances that
# differ with the ECO's change list.
#   compare_views.py BASE_VIEWS ECO_VIEWS CHANGES
import collections
import hashlib
import itertools
import os
import re
import struct
import sys

base_views, eco_views, changes_file = sys.argv[1:4]
problems = []
notes = []


def differ(message):
    problems.append(message)


def paths(name):
    return os.path.join(base_views, name), os.path.join(eco_views, name)


def same_file(first, second):
    if os.path.getsize(first) != os.path.getsize(second):
        return False
    with open(first, "rb") as one, open(second, "rb") as two:
        while True:
            block = one.read(1 << 24)
            if block != two.read(1 << 24):
                return False
            if not block:
                return True


# change list, with the database's escapes taken out of the names as the
# netlist's escaped identifiers have none
added, resized, moved = {}, {}, set()
for line in open(changes_file):
    fields = line.replace("\\", "").split()
    if not fields:
        continue
    if fields[0] == "added" and len(fields) == 3:
        added[fields[1]] = fields[2]
    elif fields[0] == "resized" and len(fields) == 4:
        resized[fields[1]] = (fields[2], fields[3])
    elif fields[0] == "moved" and len(fields) == 2:
        moved.add(fields[1])
    else:
        differ(f"{changes_file}: unreadable line '{line.strip()}'")
touched = set(added) | set(resized) | moved
print(f"change list: {len(added)} added, {len(resized)} resized, {len(moved)} moved")

for name in ["fofb.v", "fofb.spef", "fofb.lef", "fofb.gds", "fofb_slow.lib", "fofb_typ.lib", "fofb_fast.lib"]:
    for path in paths(name):
        if not os.path.isfile(path):
            differ(f"{path} is missing")
if problems:
    for problem in problems:
        print(f"VIEWS DIFFER {problem}")
    sys.exit(1)


# netlist: instances by name, with master and connections
def read_netlist(path):
    text = open(path).read()
    ports, instances, nets = [], {}, collections.defaultdict(set)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in {"module", "input", "output", "inout"}:
            ports.append(" ".join(statement.split()))
            continue
        if keyword in {"wire", "assign"}:
            continue
        master, rest = statement.split(None, 1)
        if rest.startswith("\\"):
            name, rest = rest.split(None, 1)
            name = name[1:]
        else:
            name, rest = rest.split("(", 1)
            rest = "(" + rest
        name = name.strip()
        connections = tuple(sorted((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", rest)))
        instances[name] = (master, connections)
        for _, net in connections:
            if net:
                nets[net].add(name)
    return ports, instances, nets


netlist = paths("fofb.v")
new_instances, gone, remastered, rewired = set(), set(), {}, set()
if same_file(*netlist):
    print("netlist: identical")
    eco_instances = read_netlist(netlist[1])[1] if touched else None
else:
    base_ports, base_instances, _ = read_netlist(netlist[0])
    eco_ports, eco_instances, eco_nets = read_netlist(netlist[1])
    if base_ports != eco_ports:
        differ("netlist: the module's ports differ")
    new_instances = set(eco_instances) - set(base_instances)
    gone = set(base_instances) - set(eco_instances)
    common = set(base_instances) & set(eco_instances)
    remastered = {name: (base_instances[name][0], eco_instances[name][0])
                  for name in common if base_instances[name][0] != eco_instances[name][0]}
    rewired = {name for name in common if base_instances[name][1] != eco_instances[name][1]}
    print(f"netlist: {len(new_instances)} instances added, {len(gone)} removed, "
          f"{len(remastered)} resized, {len(rewired)} reconnected")

    # Buffers that the ECO adds reconnect their neighbours, so a reconnected
    # instance is accounted for by a changed instance on one of its nets.
    for name in sorted(rewired - touched):
        neighbours = set()
        for _, net in eco_instances[name][1]:
            neighbours |= eco_nets.get(net, set())
        if not neighbours & (set(added) | set(resized)):
            differ(f"netlist: {name} is reconnected, and no instance of the change list shares a net with it")

for name in sorted(new_instances - set(added)):
    differ(f"netlist: {name} ({eco_instances[name][0]}) is added, and the change list does not name it")
for name in sorted(set(added) - new_instances):
    differ(f"netlist: the change list adds {name}, which the ECO netlist does not add")
for name in sorted(new_instances & set(added)):
    if eco_instances[name][0] != added[name]:
        differ(f"netlist: {name} is {eco_instances[name][0]}, the change list adds {added[name]}")
for name in sorted(gone):
    differ(f"netlist: {name} is removed, which the change list cannot express")
for name in sorted(set(remastered) - set(resized)):
    differ(f"netlist: {name} is resized from {remastered[name][0]} to {remastered[name][1]}, and the change list does not name it")
for name in sorted(set(resized) - set(remastered)):
    differ(f"netlist: the change list resizes {name}, which keeps its master")
for name in sorted(set(resized) & set(remastered)):
    if remastered[name] != resized[name]:
        differ(f"netlist: {name} goes from {remastered[name][0]} to {remastered[name][1]}, the change list says {resized[name][0]} to {resized[name][1]}")
if eco_instances is not None:
    for name in sorted(moved - set(eco_instances)):
        differ(f"netlist: the change list moves {name}, which the ECO netlist lacks")


# parasitics: net sections with the name map resolved, the header's date aside
def spef_lines(path):
    with open(path) as spef:
        for line in spef:
            if not line.startswith("*DATE "):
                yield line


def read_spef(path):
    names, sections, current = {}, {}, None
    mapped = re.compile(r"\*(\d+)")
    for line in spef_lines(path):
        if current is None:
            fields = line.split()
            if len(fields) == 2 and line.startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                continue
            if line.startswith("*D_NET "):
                current = names.get(fields[1], fields[1])
                sections[current] = [f"*D_NET {fields[2]}"]
            continue
        if line.startswith("*END"):
            current = None
            continue
        sections[current].append(mapped.sub(lambda match: names.get(match.group(0), match.group(0)), line.strip()))
    return {net: hashlib.sha1("\n".join(lines).encode()).digest() for net, lines in sections.items()}


spef = paths("fofb.spef")
if all(first == second for first, second in itertools.zip_longest(spef_lines(spef[0]), spef_lines(spef[1]))):
    print("parasitics: identical but for the header's date")
else:
    base_nets, eco_parasitics = read_spef(spef[0]), read_spef(spef[1])
    changed = sorted(net for net in set(base_nets) | set(eco_parasitics) if base_nets.get(net) != eco_parasitics.get(net))
    print(f"parasitics: {len(changed)} of {len(eco_parasitics)} nets differ")
    if not touched:
        for net in changed[:10]:
            differ(f"parasitics: net {net} differs, and the change list is empty")
        if len(changed) > 10:
            differ(f"parasitics: {len(changed) - 10} more nets differ")
    else:
        notes.append(f"parasitics differ on {len(changed)} nets, as the ECO's rerouting gives")


# abstract
if same_file(*paths("fofb.lef")):
    print("abstract: identical")
else:
    differ("abstract: fofb.lef differs, though the ECO keeps outline, pins and obstructions")


# layout: records with the library's and the structures' dates blanked
def read_gds(path):
    data = bytearray(open(path, "rb").read())
    structures, placements = {}, collections.Counter()
    offset, start, name, element = 0, 0, None, {}
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise ValueError(f"{path}: bad record at byte {offset}")
        record = kind >> 8
        if record in (0x01, 0x05):
            data[offset + 4:offset + 28] = bytes(24)
        if record == 0x05:
            start = offset
        elif record == 0x06:
            name = bytes(data[offset + 4:offset + length]).rstrip(b"\0").decode()
        elif record == 0x07:
            structures[name] = hashlib.sha1(data[start:offset + length]).digest()
        elif record == 0x12:
            element["sname"] = bytes(data[offset + 4:offset + length]).rstrip(b"\0").decode()
        elif record in (0x1A, 0x1C, 0x10) and "sname" in element:
            element[record] = bytes(data[offset + 4:offset + length])
        elif record == 0x11:
            if "sname" in element:
                placements[(name, element["sname"], element.get(0x1A), element.get(0x1C), element.get(0x10))] += 1
            element = {}
        elif record == 0x04:
            break
        offset += length
    return hashlib.sha1(data).digest(), structures, placements


gds = paths("fofb.gds")
base_digest, base_structures, base_placements = read_gds(gds[0])
eco_digest, eco_structures, eco_placements = read_gds(gds[1])
changed = sorted(name for name in set(base_structures) | set(eco_structures)
                 if base_structures.get(name) != eco_structures.get(name))
if base_digest == eco_digest:
    print(f"layout: identical but for the dates of the library and its {len(base_structures)} structures")
else:
    print(f"layout: {len(changed)} of {len(eco_structures)} structures differ ({', '.join(changed[:5])})")
    if not touched:
        differ(f"layout: structures {', '.join(changed[:10])} differ, and the change list is empty")
if touched:
    new_masters = set(added.values()) | {after for _, after in resized.values()}
    for name in changed:
        if name != "fofb" and not (name not in base_structures and name in new_masters):
            differ(f"layout: structure {name} differs, though only the block's own may")

    # Placements of the netlist's cells in the block's own structure must
    # change by exactly the changed instances. Fill and vias are left out,
    # since the filler is redone and nets are rerouted after an ECO.
    cells = {master for master, _ in eco_instances.values()}

    def by_master(placements):
        masters = collections.Counter()
        for (parent, master, *_), count in placements.items():
            if parent == "fofb" and master in cells:
                masters[master] += count
        return masters
    only_base = by_master(base_placements - eco_placements)
    only_eco = by_master(eco_placements - base_placements)
    masters = {name: eco_instances[name][0] for name in moved if name in eco_instances}
    expected_eco = collections.Counter(added.values()) + collections.Counter(after for _, after in resized.values())
    expected_base = collections.Counter(before for before, _ in resized.values())
    for name in moved - set(resized):
        expected_eco[masters.get(name, "?")] += 1
        expected_base[masters.get(name, "?")] += 1
    if only_eco != expected_eco or only_base != expected_base:
        differ(f"layout: placements differ by {dict(only_base)} out and {dict(only_eco)} in, "
               f"the change list gives {dict(expected_base)} out and {dict(expected_eco)} in")


# timing models: pins and arcs must agree, and tables may move only with a changed instance
def read_liberty(path):
    root = {"head": "", "attributes": {}, "groups": []}
    stack = [root]
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line.endswith("{"):
            group = {"head": " ".join(line[:-1].split()), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
        else:
            key, separator, value = line.partition(":")
            if not separator:
                key, _, value = line.partition("(")
                value = "(" + value
            stack[-1]["attributes"][key.strip()] = value.strip().rstrip(";").strip()
    return root


def flatten(group, path, entries):
    head = group["head"]
    if head.startswith("timing"):
        head = "timing " + " ".join(f"{key}={group['attributes'].get(key, '')}"
                                    for key in ("related_pin", "timing_type", "timing_sense", "when"))
    path = f"{path}/{head}" if head else path
    for key, value in group["attributes"].items():
        entries[f"{path}/{key}"] = value
    for child in group["groups"]:
        flatten(child, path, entries)
    return entries


NUMBER = r"-?\d+\.?\d*(?:[eE][-+]?\d+)?"
AREA_ROUNDING = 1e-4


def numbers(value):
    return [float(number) for number in re.findall(NUMBER, value)]


def text_of(value):
    """The entry with its numbers taken out."""
    return re.sub(NUMBER, "#", value)


for corner in ("slow", "typ", "fast"):
    liberty = paths(f"fofb_{corner}.lib")
    if same_file(*liberty):
        print(f"model {corner}: identical")
        continue
    base_entries = flatten(read_liberty(liberty[0]), "", {})
    eco_entries = flatten(read_liberty(liberty[1]), "", {})
    for key in sorted(set(base_entries) ^ set(eco_entries))[:10]:
        differ(f"model {corner}: {key} is in only one level's model")
    changed = [key for key in base_entries if key in eco_entries and base_entries[key] != eco_entries[key]]
    tables = [key for key in changed if "/values" in key or "/index_" in key]
    largest = 0.0
    for key in changed:
        first, second = numbers(base_entries[key]), numbers(eco_entries[key])
        if len(first) != len(second) or text_of(base_entries[key]) != text_of(eco_entries[key]):
            differ(f"model {corner}: {key} is {base_entries[key]} in the base, {eco_entries[key]} in the ECO")
        elif key in tables:
            largest = max([largest] + [abs(one - two) for one, two in zip(first, second)])
        elif key.endswith("/area"):
            # write_timing_model sums the cells' areas in single precision
            # and in instance order (4,201,952.5 um2 in the base's model,
            # against 4,203,294.5 summed in double precision from the same
            # database), so the sum moves with the order of the instances.
            # The netlist above judges every instance; the area is held to
            # that rounding.
            if abs(first[0] - second[0]) > AREA_ROUNDING * abs(first[0]):
                differ(f"model {corner}: {key} is {base_entries[key]} in the base, {eco_entries[key]} in the ECO, "
                       f"more than {AREA_ROUNDING:.0e} of it")
            else:
                notes.append(f"model {corner}: area {base_entries[key]} in the base, {eco_entries[key]} in the ECO, "
                             f"within the single-precision rounding of {AREA_ROUNDING:.0e}")
        elif touched:
            # a port's capacitance and the note of the derate offsets follow
            # the changed cells and rerouted nets, as the tables do
            notes.append(f"model {corner}: {key} is {base_entries[key]} in the base, {eco_entries[key]} in the ECO")
        else:
            differ(f"model {corner}: {key} is {base_entries[key]} in the base, {eco_entries[key]} in the ECO")
    print(f"model {corner}: {len(tables)} table entries differ, by up to {largest:.5f} ns; "
          f"{len(changed) - len(tables)} other entries differ")
    for key in tables[:5]:
        print(f"  {key}")
    if tables and not touched:
        differ(f"model {corner}: {len(tables)} table entries differ, and the change list is empty")

# The constraints carry the new period and the budgets derived from it, so
# they are listed and not judged.
for mode in ("func", "shift", "capture"):
    constraints = paths(f"fofb_{mode}.sdc")
    if all(os.path.isfile(path) for path in constraints):
        if same_file(*constraints):
            notes.append(f"constraints {mode}: identical")
        else:
            first, second = open(constraints[0]).readlines(), open(constraints[1]).readlines()
            count = sum(1 for one, two in zip(first, second) if one != two) + abs(len(first) - len(second))
            notes.append(f"constraints {mode}: {count} lines differ, not judged")

for note in notes:
    print(f"note: {note}")
if problems:
    for problem in problems:
        print(f"VIEWS DIFFER {problem}")
    sys.exit(1)
print("VIEWS MATCH CHANGE LIST")
