#!/usr/bin/env bash

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
start_all=$(date +%s)

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
  fi
}

# a sign-off run passes when its verdict is PASS, OPEN (all misses listed) or
# PARTIAL (checks left out on purpose)
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|ERROR|OPEN)|^ +(fail|error)|^SIGNOFF' "$out.log" | head -n 60
  [ $status -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$out.log"
}

flow_step() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  grep -E 'ERROR|FLW-08|Elapsed time' "$log" | tail -n 20
  return $status
}

mkdir -p build/ci

step lock signoff lock
step bench-gbx_port signoff_step build/ci/bench-gbx_port signoff/gbx_port.toml --only lock,design,bench,coverage
step bench-gbx_top signoff_step build/ci/bench-gbx_top signoff/gbx_top.toml --only lock,design,bench,coverage

# the mutants run beside the flow: 6 threads for them, 8 for the flow
( signoff run signoff/gbx_port.toml --only mutants -j 6 --out build/ci/mutants-gbx_port \
    > build/ci/mutants-gbx_port.log 2>&1
  signoff run signoff/gbx_top.toml --only mutants -j 6 --out build/ci/mutants-gbx_top \
    > build/ci/mutants-gbx_top.log 2>&1 ) &
mutants_pid=$!

step flow-gbx_port flow_step build/ci/flow-gbx_port.log make port-synth port-floorplan port-dplace port-abstract PORT_ABSTRACT_STAGE=3_place
step flow-gbx_top flow_step build/ci/flow-gbx_top.log make top-synth top-floorplan
step capture-paths make capture-paths
step capture-paths-fault make capture-paths-fault

# The top's early check needs its chains, which its global placement
# stitches. That placement runs beside the partition's early check and the
# floorplan checks (about two cores on average), and make knows its database
# by the physical path. With the interface units the timing-driven
# placement took 26 minutes of CI; the chains and the constraints that the
# early check judges do not depend on it, so CI places without it.
top_placed=build/gbx_top/results/3_3_place_gp.odb
make "$(pwd -P)/$top_placed" GPL_TIMING_DRIVEN=0 > build/ci/flow-gbx_top-place.log 2>&1 &
place_pid=$!

step early-gbx_port signoff_step build/ci/early-gbx_port signoff/gbx_port.toml --early build/gbx_port/results/3_place.odb -j 4
step unit make unit
step unit-window-small make unit-window-small
step unit-faults make unit-faults
step floorplan-check env TOP_ODB=build/gbx_top/results/2_floorplan.odb TOP_UNSTITCHED=1 make check-floorplan
step floorplan-check-fault env FAULT_TOP_ODB=build/gbx_top/results/2_floorplan.odb TOP_UNSTITCHED=1 make check-floorplan-fault

place_result() {
  wait "$place_pid"
  local status=$?
  grep -E 'ERROR|FLW-085|Elapsed time' build/ci/flow-gbx_top-place.log | tail -n 20
  return $status
}
step flow-gbx_top-place place_result
step early-gbx_top signoff_step build/ci/early-gbx_top signoff/gbx_top.toml --early "$top_placed"

wait $mutants_pid
mutants_result() {
  local log=$1
  grep -E '^(PASS|FAIL|ERROR)|^ +fail|^SIGNOFF' "$log" | head -n 20
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}
step mutants-gbx_port mutants_result build/ci/mutants-gbx_port.log
step mutants-gbx_top mutants_result build/ci/mutants-gbx_top.log

echo "ci time: $(( $(date +%s) - start_all )) s"
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
