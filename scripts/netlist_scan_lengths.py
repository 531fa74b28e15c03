#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="stitched chain lengths of a level, as plusargs of the scan bench")
parser.add_argument("--build", default="build")
parser.add_argument("level")
parser.add_argument("netlists", nargs="+", help="the netlists that the bench reads, to count their scan flops")
args = parser.parse_args()


# the spares stage puts its spare flops on the chains and writes the lengths
# again, so its log is read where it has them
def stitched(level):
    found = []
    for stage in ("scan_stitch", "spares"):
        try:
            text = open(f"{args.build}/{level}/{stage}.log").read()
        except FileNotFoundError:
            continue
        found += re.findall(r"index:length ((?:\d+:\d+ ?)+)", text)
    if not found:
        sys.exit(f"netlist_scan_lengths: no chain lengths in the stitch or spares log of {args.build}/{level}")
    return {int(index): int(length) for index, length in (pair.split(":") for pair in found[-1].split())}


# chains 0 to 3 run through hdr_pipe, 4 to 11 through the banks in order and
# the rest through the top's own flops
lengths = stitched(args.level)
if args.level == "upf_slice":
    header = stitched("hdr_pipe")
    bank = stitched("rule_bank")
    for index, length in header.items():
        lengths[index] = length
    for number in range(4):
        for index, length in bank.items():
            lengths[len(header) + number * len(bank) + index] = length
if sorted(lengths) != list(range(len(lengths))):
    sys.exit(f"netlist_scan_lengths: chains {sorted(lengths)} are not numbered from 0")

# every scan flop of the level must be on a chain
instances = {"rule_bank": 4, "hdr_pipe": 1, "upf_slice": 1}
flops = 0
for netlist in args.netlists:
    text = open(netlist).read()
    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    count = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    flops += count * (instances[module] if args.level == "upf_slice" else 1)
if flops != sum(lengths.values()):
    sys.exit(f"netlist_scan_lengths: {flops} scan flops but {sum(lengths.values())} on the stitched chains")

print(" ".join(f"+length{index}={lengths[index]}" for index in sorted(lengths)))
