#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="sources of the workload run with one level's netlist in the slice")
parser.add_argument("--design", default="designs/upf_slice.json")
parser.add_argument("--out", required=True, help="folder for cells.v and sources.f")
parser.add_argument("level")
parser.add_argument("netlist")
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
models = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v", "tb/models/ICGx1_ASAP7_75t_R.v"]

if not os.path.isfile(args.netlist):
    sys.exit(f"power_sources: no netlist at {args.netlist}")
modules = re.findall(r"^module\s+([A-Za-z_][A-Za-z0-9_]*)", open(args.netlist).read(), re.M)
if modules != [args.level]:
    sys.exit(f"power_sources: {args.netlist} holds modules {' '.join(modules) or 'none'}, not {args.level} alone")

# the netlist stands in for the level's own top module, and the rest of the
# slice stays RTL
replaced = [path for path in design["files"] if re.search(rf"^\s*module\s+{args.level}\b", open(path).read(), re.M)]
if len(replaced) != 1:
    sys.exit(f"power_sources: {len(replaced)} files of {args.design} define {args.level}")
rtl = [path for path in design["files"] if path not in replaced]

# partitions inside the top's netlist are RTL, so their files count as models
partitions = [path for path in rtl if re.search(r"^\s*module\s+(rule_bank|hdr_pipe)\b", open(path).read(), re.M)]
os.makedirs(args.out, exist_ok=True)
cells = os.path.join(args.out, "cells.v")
command = [sys.executable, os.path.join(os.path.dirname(__file__), "netlist_cells.py"), "--out", cells]
for model in models + partitions:
    command += ["--model", model]
subprocess.run(command + [args.netlist], check=True)

# the workload run, at the first clock's period as sign-off's bench runs it
workload = [entry for entry in bench["plusargs"] if "workload" in entry]
if len(workload) != 1:
    sys.exit(f"power_sources: {len(workload)} workload runs in {args.design}")
period = design["clocks"][0]["period_ns"]

with open(os.path.join(args.out, "sources.f"), "w") as listing:
    for path in rtl + bench["files"] + [args.netlist, cells] + models:
        listing.write(path + "\n")
    for word in workload[0].split() + [f"+period_ns={period}"]:
        listing.write(word + "\n")
print(f"power_sources: {args.level} from {args.netlist}, {len(rtl)} RTL files, run {workload[0]} at {period} ns")
