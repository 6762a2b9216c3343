#!/usr/bin/env bash
# Steps of continuous integration
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "== ci step: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== ci step $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== ci step $name: FAIL"
  fi
}

step model-tests make model-tests
step cases-check make cases-check
step function make function
step step-check make -k step-check step-check-bad
step bench-six make bench-six
step flow make ci-flow

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
