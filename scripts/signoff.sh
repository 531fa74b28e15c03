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

# only SIGNOFF PASS is signed off
signoff_level() {
  local level=$1
  local out="$build/verdict_$level.txt"
  signoff run "signoff/$level.toml" --out "build/signoff/$level" > "$out" 2>&1
  cat "$out"
  tail -1 "$out" | grep -q "^SIGNOFF PASS"
}

step handoff make handoff
for level in rule_bank hdr_pipe upf_slice; do
  step "signoff_$level" signoff_level "$level"
done
for level in rule_bank hdr_pipe upf_slice; do
  step "floorplan_$level" make "check-floorplan-$level"
done
step flat_timing make flat-timing
step targets make check-targets
step netlist make check-netlist

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
