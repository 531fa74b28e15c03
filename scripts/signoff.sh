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

# only SIGNOFF PASS is signed off. The released design is release 1.1's
# rule_bank, hdr_pipe after the release 1.2 ECO and the top with it, each
# run written to the released tree, where the top's run finds the others.
signoff_level() {
  local config=$1
  local level=$2
  local out="$build/verdict_$config.txt"
  signoff run "signoff/$config.toml" --out "build/eco/signoff/$level" > "$out" 2>&1
  cat "$out"
  tail -1 "$out" | grep -q "^SIGNOFF PASS"
}

# release 1.1's databases, the ECO and the patched RTL's synthesis, then the
# hand-off of the released design
step build make eco-tree eco-synth eco-source
step equivalence make eco-eq
step handoff make handoff
step signoff_rule_bank signoff_level rule_bank rule_bank
step signoff_hdr_pipe signoff_level hdr_pipe_eco hdr_pipe
step signoff_upf_slice signoff_level upf_slice_eco upf_slice
for level in rule_bank hdr_pipe upf_slice; do
  step "floorplan_$level" make "check-floorplan-$level"
done
step flat_timing make release-flat-timing
step targets make release-check-targets
step netlist make release-check-netlist
step ir_default_activity make release-ir-default-activity
step eco_mutants make eco-mutants

# a netlist check must fail on its faulty copy, with a verdict of its own
# and not because the copy could not be made
netlist_case() {
  local output
  local status=0
  output=$(make "release-$1" CASE="$2" 2>&1) || status=$?
  echo "$output"
  [ $status -ne 0 ] || return 1
  ! grep -q "the case does not apply\|which this check does not read\|no simulator" <<< "$output"
}

# the project's checks must each fail on their bad inputs
step equivalence_case make eco-eq-case
step eco_source_case make eco-source-case
step eco_mutants_cases make eco-mutants-case
step flat_timing_cases make release-flat-timing-case
step targets_cases make release-check-targets-cases
step handoff_sdc_cases make release-check-handoff-sdc-cases
step ir_default_activity_cases make release-ir-default-activity-case
step floorplan_case make check-floorplan-case
step netlist_case_scan netlist_case check-scan-rule_bank tests/cases/netlist_scan_swap.txt
step netlist_case_reset netlist_case check-reset-x tests/cases/netlist_reset_missing.txt
step netlist_case_latency netlist_case check-latency tests/cases/netlist_bank_delay.txt

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
