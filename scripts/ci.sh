#!/usr/bin/env bash
# runs each continuous-integration step, keeps going after a failure, and closes with the counts
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  "function:make signoff-function"
  "start-states:make start-states"
  "flow:make flow"
  "early:make signoff-early"
  "equivalence:make equivalence"
  "scan-shift:make scan-shift"
  "xcheck:make xcheck"
  "floorplan:make check-floorplan"
  "route:make check-route"
  "floorplan-selftest:make check-floorplan-selftest"
  "route-selftest:make check-route-selftest"
  "equivalence-selftest:make equivalence-selftest"
  "scan-shift-selftest:make scan-shift-selftest"
  "xcheck-selftest:make xcheck-selftest"
  "report-selftest:make report-selftest"
  "eco1-function:make eco1-signoff-function"
  "eco1-flow:make eco1"
  "eco1-route:make eco1-route"
  "eco1-equivalence:make eco1-equivalence"
)

passed=0
failed=0
failures=""
mkdir -p build/ci

for entry in "${steps[@]}"; do
  name="${entry%%:*}"
  command="${entry#*:}"
  echo "=== $name: $command"
  start=$(date +%s)
  if $command > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s); last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
