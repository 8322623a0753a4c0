#!/bin/bash
# every case of ECO 1 must fail on the released RTL: DESIGN=build/mps_eco1/unpatched.json scripts/eco1_bench_unpatched.sh
set -uo pipefail
cd "$(dirname "$0")/.."
export DESIGN=${DESIGN:?DESIGN must name the patched bench with the released RTL}
out=build/bench/eco1-unpatched

tests="workload marks duplicates backpressure errors pause_stop window reset_core reset_net reset_cfg_iommu reset_all scan_clock"
cases="marks:counting_marks marks:redirtied_holds_idle marks:mark_meets_completion marks:mark_after_completion
  duplicates:counting_duplicates duplicates:duplicate_descriptors backpressure:idle_after_stall
  errors:fabric_error_page errors:drained_irq errors:clear_meets_drained
  pause_stop:start_while_draining pause_stop:start_meets_idle pause_stop:stop_while_draining pause_stop:pause_while_draining
  window:zero_word_window window:pass_end_idle reset_core:core_reset_draining reset_core:core_reset_start
  reset_core:core_reset_drain_window
  reset_net:net_reset_draining reset_net:net_reset_idle_pointers reset_net:discarded_read_idle reset_net:offered_read_discarded
  reset_cfg_iommu:cfg_reset_draining reset_cfg_iommu:iommu_reset_draining reset_all:idle_resets"

# each run goes on past its failures, so that every case prints its verdict
for test in $tests; do
  BENCH_OUT=$out/$test tools/run_bench.sh "$test" +keep_going +watchdog_us=3000 > /dev/null 2>&1
done

status=0
for entry in $cases; do
  test=${entry%%:*}
  name=${entry#*:}
  verdict=$(grep -h "^CASE $name " "$out/$test/run.log" 2>/dev/null | tail -1)
  case "$verdict" in
    "CASE $name FAIL"*) echo "PASS $test/$name fails on the released RTL: ${verdict#*first: }" ;;
    "CASE $name PASS") echo "FAIL $test/$name passes on the released RTL"; status=1 ;;
    *) echo "FAIL $test/$name printed no verdict"; status=1 ;;
  esac
done
exit $status
