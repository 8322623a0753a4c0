#!/usr/bin/env bash
# runs each continuous-integration step, keeps going after a failure, and closes with the counts
set -uo pipefail
cd "$(dirname "$0")/.."

# Each group runs its steps in order and the groups run side by side. Every layout stage runs at four threads,
# so the block's, the grade's and the revision's flows take twelve cores together and the benches the rest.
prepare="make floorplan build/mps_eco1/design.json build/mps_1250/design.json"
function_steps=(
  "function:make signoff-function"
  "start-states:make start-states"
  "eco1-function:make eco1-signoff-function"
  "mps_1250-function:make mps_1250-signoff-function GRADE_INPUTS="
  "eco1-bench-unpatched:make eco1-bench-unpatched"
  "eco3-function:make eco3-signoff-function"
  "grade3-function:make grade3-signoff-function"
  "eco3-bench-unpatched:make eco3-bench-unpatched"
  "equivalence-selftest:make equivalence-selftest"
  "report-selftest:make report-selftest"
  "floorplan-selftest:make check-floorplan-selftest"
)
block_steps=(
  "flow:make flow"
  "eco1-flow:make eco1"
  "eco1-early:make eco1-signoff-early"
  "early:make signoff-early"
  "equivalence:make equivalence"
  "scan-shift:make scan-shift"
  "xcheck:make xcheck"
  "floorplan:make check-floorplan"
  "route:make check-route"
  "route-selftest:make check-route-selftest"
  "chains-selftest:make check-chains-selftest"
  "scan-shift-selftest:make scan-shift-selftest"
  "xcheck-selftest:make xcheck-selftest"
  "eco1-route:make eco1-route"
  "eco1-equivalence:make eco1-equivalence"
)
# layout revision 2 takes each spare cluster's flop domain from release 1.2's layout, so it starts once ECO 1's
# stage has run
revision_steps=(
  "mapping-trials:make mapping-trials R2_INPUTS="
  "mps_r2-flow:make mps_r2-flow R2_INPUTS="
  "mps_r2-early:make mps_r2-signoff-early R2_INPUTS="
  "mps_r2-floorplan:make mps_r2-check-floorplan R2_INPUTS="
  "mps_r2-spares:make mps_r2-spare-report R2_INPUTS="
  "spare-report-selftest:make mps_r2-spare-report-selftest R2_INPUTS="
  "mps_r2-route:make mps_r2-check-route R2_INPUTS="
  "mps_r2-equivalence:make mps_r2-equivalence R2_INPUTS="
  "mps_r2-equivalence-selftest:make mps_r2-equivalence-selftest R2_INPUTS="
  "eco2-flow:make eco2 R2_INPUTS="
  "eco2-early:make eco2-signoff-early"
  "eco2-route:make eco2-route"
  "eco2-equivalence:make eco2-equivalence"
  "eco2-function:make eco2-signoff-function"
  "eco2-bench-unpatched:make eco2-bench-unpatched"
  "eco3-flow:make eco3 R2_INPUTS="
  "eco3-early:make eco3-signoff-early"
  "eco3-route:make eco3-route"
  "eco3-equivalence:make eco3-equivalence"
)
grade_steps=(
  "mps_1250-flow:make mps_1250-flow GRADE_INPUTS="
  "mps_1250-early:make mps_1250-signoff-early GRADE_INPUTS="
  "mps_1250-floorplan:make mps_1250-check-floorplan GRADE_INPUTS="
  "mps_1250-route:make mps_1250-check-route GRADE_INPUTS="
  "mps_1250-equivalence:make mps_1250-equivalence GRADE_INPUTS="
  "grade3-flow:make grade3 GRADE_INPUTS="
  "grade3-early:make grade3-signoff-early GRADE_INPUTS="
  "grade3-route:make grade3-route GRADE_INPUTS="
  "grade3-equivalence:make grade3-equivalence GRADE_INPUTS="
)

mkdir -p build/ci
rm -f build/ci/*.result

run_steps() {
  local entry name command start
  for entry in "$@"; do
    name="${entry%%:*}"
    command="${entry#*:}"
    start=$(date +%s)
    if $command > "build/ci/$name.log" 2>&1; then
      echo "PASS $name ($(( $(date +%s) - start )) s)" | tee "build/ci/$name.result"
    else
      echo "FAIL $name ($(( $(date +%s) - start )) s)" | tee "build/ci/$name.result"
    fi
  done
}

start=$(date +%s)
echo "=== prepare: $prepare"
if ! $prepare > build/ci/prepare.log 2>&1; then
  tail -n 40 build/ci/prepare.log
  echo "FAIL prepare"
  exit 1
fi
run_steps "${function_steps[@]}" &
run_steps "${block_steps[@]}" &
run_steps "${grade_steps[@]}" &
{
  while [ ! -f build/ci/eco1-flow.result ]; do sleep 10; done
  if grep -q '^PASS' build/ci/eco1-flow.result; then
    run_steps "${revision_steps[@]}"
  else
    for entry in "${revision_steps[@]}"; do echo "FAIL ${entry%%:*} (ECO 1's layout is missing)" | tee "build/ci/${entry%%:*}.result"; done
  fi
} &
wait

passed=0
failed=0
failures=""
for entry in "${function_steps[@]}" "${block_steps[@]}" "${grade_steps[@]}" "${revision_steps[@]}"; do
  name="${entry%%:*}"
  if grep -q '^PASS' "build/ci/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name failed; last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed, $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
