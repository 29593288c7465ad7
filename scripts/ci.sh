#!/bin/bash
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step lock signoff lock

for level in mpt_slice mpt_stash mpt_top; do
  step "function/$level" signoff run signoff/$level.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/$level-ci
done

step "xcheck" make xcheck
step "flow/gpl-stash" make gpl-stash
step "flow/synth" make synth
for level in mpt_slice mpt_stash mpt_top; do
  step "early/$level" make early-$level
done
step "floorplan-check" make check-floorplan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
