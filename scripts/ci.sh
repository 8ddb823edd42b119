#!/usr/bin/env bash
# continuous integration: bench, mutants, partition flow through global
# placement, early constraint checks and the floorplan check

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

signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 25 "$out.log"
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$out.log" && [ $status -eq 0 ]
}

mkdir -p build/ci

step lock signoff lock
step bench-gbx_port signoff_step build/ci/bench-gbx_port signoff/gbx_port.toml --only lock,design,bench
step bench-gbx_top signoff_step build/ci/bench-gbx_top signoff/gbx_top.toml --only lock,design,bench
step mutants-gbx_port signoff_step build/ci/mutants-gbx_port signoff/gbx_port.toml --only mutants -j 8
step flow-gbx_port make port-gpl NUM_CORES=8
step early-gbx_port signoff_step build/ci/early-gbx_port signoff/gbx_port.toml --early build/gbx_port/results/3_3_place_gp.odb
step early-gbx_top signoff_step build/ci/early-gbx_top signoff/gbx_top.toml --early build/gbx_top/results/1_synth.v
step floorplan-check make check-floorplan

echo "ci time: $(( $(date +%s) - start_all )) s"
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
