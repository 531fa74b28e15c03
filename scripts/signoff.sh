#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/signoff_all
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$build/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    grep -v '^        note' "$log" | tail -15 | sed 's/^/      /'
  fi
}

# only SIGNOFF PASS is signed off. Release 2.0 is every level at the 1.2 GHz
# grade, each signed off by its whole run into build/signoff/CONFIG, where the
# top's run finds the partitions' reports, so the top comes last.
grade=_1g2
levels="rule_bank hdr_pipe upf_slice"

signoff_level() {
  local config=$1
  local out="$build/verdict_$config.txt"
  signoff run "signoff/$config.toml" --out "build/signoff/$config" > "$out" 2>&1
  cat "$out"
  tail -1 "$out" | grep -q "^SIGNOFF PASS"
}

# every level from a clean build to GDS, and its hand-off views, ended by the
# check of the hand-off constraints
step handoff make handoff
for level in $levels; do
  step "signoff_$level$grade" signoff_level "$level$grade"
done
for level in $levels; do
  step "floorplan_$level" make "check-floorplan-$level"
done
step flat_timing make flat-timing
step clocks make check-clocks
step scan_paths make check-scan-paths
step targets make check-targets
step netlist make check-netlist
step ir_default_activity make ir-default-activity
step port_buffers make check-port-buffers
step refill make check-refill

# a netlist check must fail on its faulty copy, with a verdict of its own
# and not because the copy could not be made
netlist_case() {
  local output
  local status=0
  output=$(make "$1" CASE="$2" 2>&1) || status=$?
  echo "$output"
  [ $status -ne 0 ] || return 1
  ! grep -q "the case does not apply\|which this check does not read\|no simulator" <<< "$output"
}

# the project's checks must each fail on their bad inputs
step floorplan_case make check-floorplan-case
step flat_timing_cases make flat-timing-case
step clocks_cases make check-clocks-cases
step scan_paths_case make check-scan-paths-case
step targets_cases make check-targets-cases
step handoff_sdc_cases make check-handoff-sdc-cases
step ir_default_activity_cases make ir-default-activity-case
step port_buffers_cases make check-port-buffers-case
step area_breakdown_cases make area-breakdown-case
step clock_tree_cases make clock-tree-case
step refill_case make check-refill-case
step netlist_case_scan netlist_case check-scan-rule_bank tests/cases/netlist_scan_swap.txt
step netlist_case_reset netlist_case check-reset-x tests/cases/netlist_reset_missing.txt
step netlist_case_latency netlist_case check-latency tests/cases/netlist_bank_delay.txt

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
