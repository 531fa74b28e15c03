#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description="cell models for the netlist simulations, from the typical Liberty")
parser.add_argument("--out", required=True)
parser.add_argument("--model", action="append", default=[], help="a Verilog model that takes precedence")
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?[^\s(]+\s*\(", re.M)
cells = set()
modules = set()
for netlist in args.netlists:
    text = open(netlist).read()
    modules.update(re.findall(r"^module\s+([A-Za-z_][A-Za-z0-9_]*)", text, re.M))
    cells.update(match.group(1) for match in instance.finditer(text))
cells -= modules
cells -= {"module", "input", "output", "wire", "assign"}

modelled = set()
for model in args.model:
    modelled.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", open(model).read(), re.M))
needed = sorted(cells - modelled)

# typical corner of every Vt that the netlists use
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
library_dir = os.path.join(platform, "lib", "NLDM")
flavours = sorted({cell.rsplit("_", 1)[1] for cell in needed if "_ASAP7_75t_" in cell})
vt_names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
libraries = []
for name in sorted(os.listdir(library_dir)):
    for flavour in flavours:
        if re.match(rf"asap7sc7p5t_(INVBUF|SIMPLE|AO|OA|SEQ)_{vt_names[flavour]}_TT_nldm_\d+\.lib(\.gz)?$", name):
            libraries.append(os.path.join(library_dir, name))

with tempfile.TemporaryDirectory() as work:
    plain = []
    for library in libraries:
        target = os.path.join(work, os.path.basename(library).removesuffix(".gz"))
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as source, open(target, "w") as copy:
            copy.write(source.read())
        plain.append(target)
    generated = os.path.join(work, "cells.v")
    script = f"read_liberty -ignore_miss_func {' '.join(plain)}; write_verilog -noattr {generated}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    text = open(generated).read()

blocks = {}
for match in re.finditer(r"^module\s+([A-Za-z0-9_]+)\(.*?^endmodule\n", text, re.M | re.S):
    blocks[match.group(1)] = match.group(0)
missing = [cell for cell in needed if cell not in blocks]
if missing:
    sys.exit(f"netlist_cells: no model for {' '.join(missing)}")

with open(args.out, "w") as out:
    out.write("`timescale 1ns/1ps\n")
    for cell in needed:
        out.write(blocks[cell])
print(f"netlist_cells: {len(needed)} cells from {len(libraries)} libraries into {args.out}")
