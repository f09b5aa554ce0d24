#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# FUNCTION
step signoff-function signoff run signoff/griffon_bre.toml --only lock,design,bench,coverage,mutants -j 8
step xprop tests/xprop/run.sh build/xprop

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step signoff-early signoff run signoff/griffon_bre.toml --early build/flow/results/ihp-sg13g2/griffon_bre/base/3_3_place_gp.odb -j 8

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
