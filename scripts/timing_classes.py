#!/usr/bin/env python3
# failing endpoints of scripts/timing_classes.tcl, grouped by the unit and
# kind of their start and end
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table")
args = parser.parse_args()


def unit(name):
    name = name.replace("\\", "")
    found = re.match(r"(u_[a-z0-9_]+|g_[a-z]+)", name)
    if found:
        return found.group(1)
    return re.split(r"[\[/.$]", name)[0]


with open(args.table) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:5] != ["slack", "start", "end", "start_kind", "end_kind"]:
        sys.exit(f"timing_classes: {args.table} is not a table of failing endpoints")
    rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]

groups = collections.defaultdict(list)
for row in rows:
    key = (row[3], unit(row[1]), row[4], unit(row[2]))
    groups[key].append(row)

print(f"{len(rows)} failing endpoints")
print("worst (ps)  endpoints  start -> end  cells, cell and wire delay (ps) of the worst")
for key, members in sorted(groups.items(), key=lambda item: min(float(row[0]) for row in item[1])):
    worst = min(members, key=lambda row: float(row[0]))
    print(f"{float(worst[0]):10.1f}  {len(members):9d}  {key[0]} {key[1]} -> {key[2]} {key[3]}  "
          f"{worst[5]}, {worst[6]}, {worst[7]}  ({worst[1]} -> {worst[2]})")
