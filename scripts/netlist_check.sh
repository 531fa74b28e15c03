#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

check=$1
level=$2
case_file=${3:-}
build=${BUILD:-build}
name="$check-$level"
if [ -n "$case_file" ]; then
  name="$name-$(basename "$case_file" .txt)"
fi
out="$build/netlist_checks/$name"
rm -rf "$out"
mkdir -p "$out"
log="$out/sim.log"

verdict() {
  echo "netlist $check $level${case_file:+ on $case_file}: $1"
  exit "$2"
}

# the simulator command comes from make
if [ -z "${SIM:-}" ]; then
  verdict "FAIL, no simulator given in SIM" 1
fi

# the level's netlists and macro models
case $level in
  rule_bank) netlists=(rule_bank); models=(tb/models/fakeram_256x128.v) ;;
  hdr_pipe) netlists=(hdr_pipe); models=(tb/models/fakeram7_64x256.v) ;;
  upf_slice) netlists=(upf_slice hdr_pipe rule_bank); models=(tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v) ;;
  *) verdict "FAIL, unknown level" 1 ;;
esac
models+=(tb/models/ICGx1_ASAP7_75t_R.v)
files=()
for part in "${netlists[@]}"; do
  files+=("$build/$part/final.v")
  if [ ! -f "$build/$part/final.v" ]; then
    verdict "FAIL, $build/$part/final.v is missing" 1
  fi
done

# a bad input replaces the netlist of its own level
if [ -n "$case_file" ]; then
  case_level=$(awk '$1 == "level" { print $2 }' "$case_file")
  for index in "${!netlists[@]}"; do
    if [ "${netlists[$index]}" = "$case_level" ]; then
      python3 scripts/netlist_edit.py "$case_file" "${files[$index]}" "$out/$case_level.v" || verdict "FAIL, the case does not apply" 1
      files[$index]="$out/$case_level.v"
    fi
  done
  if [[ " ${files[*]} " != *" $out/$case_level.v "* ]]; then
    verdict "FAIL, the case edits $case_level, which this check does not read" 1
  fi
fi

python3 scripts/netlist_cells.py --out "$out/cells.v" $(printf -- '--model %s ' "${models[@]}") "${files[@]}" \
  || verdict "FAIL, no cell models" 1

case $check in
  scan)
    plusargs=$(python3 scripts/netlist_scan_lengths.py --build "$build" "$level" "${files[@]}") \
      || verdict "FAIL, no stitched lengths" 1
    chains=$(wc -w <<< "$plusargs")
    printf '`define SCAN_DUT %s\n`define SCAN_CHAINS %d\n' "$level" "$chains" > "$out/defines.sv"
    sources=("$out/defines.sv" tb/netlist/scan_shift_tb.sv)
    pattern='SCAN (PASS|FAIL)'
    ;;
  reset|latency)
    if [ "$level" != upf_slice ]; then
      verdict "FAIL, runs only on upf_slice" 1
    fi
    plusargs="+check=$check"
    sources=(tb/netlist/slice_netlist_tb.sv)
    pattern='(RESET-X|LATENCY) (PASS|FAIL)'
    ;;
  *) verdict "FAIL, unknown check" 1 ;;
esac

# shellcheck disable=SC2086
$SIM "${sources[@]}" "${files[@]}" "$out/cells.v" "${models[@]}" $plusargs > "$log" 2>&1
status=$?
# the simulator repeats the last lines of output after an error
grep -E '^(SCAN|RESET-X|LATENCY) ' "$log" | awk '!seen[$0]++'
line=$(grep -oE "$pattern.*" "$log" | tail -1)
if [ $status -eq 0 ] && [[ "$line" == *" PASS "* ]]; then
  verdict "PASS, ${line#* PASS }" 0
fi
if [ -z "$line" ]; then
  tail -5 "$log"
  verdict "FAIL, the simulation ended with status $status and no verdict (see $log)" 1
fi
verdict "FAIL, ${line#* FAIL }" 1
