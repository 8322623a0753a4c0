#!/bin/bash
# ECO 3's bench on ECO 2's RTL: DESIGN=build/mps_r2_eco3/unpatched.json scripts/eco3_bench_unpatched.sh
# Every case whose outcome at the pins ECO 3 changes must fail there.
set -uo pipefail
cd "$(dirname "$0")/.."
export DESIGN=${DESIGN:?DESIGN must name the bench of ECO 3 with the RTL of ECO 2}
out=build/bench/eco3-unpatched

tests="reset_core reset_net"

# the two faults: the last beat kept across a core reset, and a page sent again after one; then the cases
# whose sequences follow a core or stream reset, which the model now counts from the last stream reset
changed="reset_core:core_reset_last_beat reset_core:core_reset_sequence reset_core:core_reset_draining
  reset_core:core_reset_drain_window reset_net:net_reset_draining reset_net:net_reset_idle_pointers
  reset_net:offered_read_discarded"

# each run goes on past its failures, so that every case prints its verdict
for test in $tests; do
  BENCH_OUT=$out/$test tools/run_bench.sh "$test" +keep_going +watchdog_us=3000 > /dev/null 2>&1
done

status=0
for entry in $changed; do
  test=${entry%%:*}
  name=${entry#*:}
  verdict=$(grep -h "^CASE $name " "$out/$test/run.log" 2>/dev/null | tail -1)
  case "$verdict" in
    "CASE $name FAIL"*) echo "PASS $test/$name fails on the RTL of ECO 2: ${verdict#*first: }" ;;
    "CASE $name PASS") echo "FAIL $test/$name passes on the RTL of ECO 2"; status=1 ;;
    *) echo "FAIL $test/$name printed no verdict"; status=1 ;;
  esac
done
exit $status
