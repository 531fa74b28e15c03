#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
platform=$FLOW_HOME/platforms/asap7
out=$build/handoff/upf_slice_flat.v
script=$build/handoff/flat_netlist.ys
mkdir -p "$build/handoff"

{
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*; do
    echo "read_liberty -lib $lib"
  done
  for lib in "$platform"/lib/NLDM/fakeram_256x128.lib "$platform"/lib/NLDM/fakeram7_64x256.lib; do
    echo "read_liberty -lib $lib"
  done
  for level in rule_bank hdr_pipe upf_slice; do
    echo "read_verilog $build/$level/final.v"
  done
  echo "hierarchy -check -top upf_slice"
  echo "flatten"
  echo "write_verilog -noattr $out"
  echo "stat"
} > "$script"

yosys -q -s "$script" -l "$build/handoff/flat_netlist.log" > /dev/null
grep -q "^module upf_slice" "$out"
echo "flat netlist: $out"
