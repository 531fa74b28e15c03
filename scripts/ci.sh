#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/ci
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0
failures=()

# each step leaves its verdict in a file, so that steps run in the background
# are counted too
step() {
  local name=$1
  shift
  local log="$build/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo pass > "$build/$name.verdict"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo fail > "$build/$name.verdict"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# a sign-off run passes only with its own verdict line, since --only ends in
# PARTIAL and an --early run can at best be PARTIAL
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] || return 1
  grep -q '^SIGNOFF PARTIAL\|^SIGNOFF PASS' "$log.out" || return 1
  ! grep -q '^\(FAIL\|ERROR\) ' "$log.out"
}

levels="rule_bank hdr_pipe upf_slice"
# release 2.0's configurations, the 1.2 GHz grade, named LEVEL$grade
grade=_1g2

# testbench, coverage and mutants at every level, side by side. A
# partition's run writes beside its own folder for the level above, so each
# run gets a folder of its own.
for level in $levels; do
  step "bench_$level" signoff_step "$build/bench_$level" "signoff/$level$grade.toml" \
    --only lock,design,bench,coverage,mutants --out "$build/bench_$level/signoff" &
done
step refill make check-refill &
wait

# hdr_pipe flow and its checks
step flow make ci-flow
step equivalence make ci-eq
step floorplan make ci-floorplan
step flow_cases make ci-flow-cases
step floorplan_case make check-floorplan-case

# early sign-off on the placed hdr_pipe and on the other levels' netlists.
# The top is synthesized and timed against the partitions' views at every
# corner, so their layouts are built first.
step early_hdr_pipe signoff_step "$build/early_hdr_pipe" "signoff/hdr_pipe$grade.toml" \
  --early build/hdr_pipe/scan_stitch.def --out "$build/early_hdr_pipe/signoff"
step synth_rule_bank make synth-rule_bank
step synth_upf_slice make synth-upf_slice abstract-rule_bank abstract-hdr_pipe
for level in rule_bank upf_slice; do
  step "early_$level" signoff_step "$build/early_$level" "signoff/$level$grade.toml" \
    --early "build/$level/synth.v" --out "$build/early_$level/signoff"
done

for verdict in "$build"/*.verdict; do
  name=$(basename "$verdict" .verdict)
  if [ "$(cat "$verdict")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

# a step that left no verdict did not run, which fails too
expected=14
if [ $((passed + failed)) -ne $expected ]; then
  failed=$((expected - passed))
  failures+=("$((expected - passed)) steps without a pass")
fi

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
