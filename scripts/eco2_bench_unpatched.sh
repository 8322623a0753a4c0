#!/bin/bash
# ECO 2's bench on the RTL of mps_r2 (ECO 1's): DESIGN=build/mps_r2_eco2/unpatched.json scripts/eco2_bench_unpatched.sh
# Every case whose outcome at the pins ECO 2 changes must fail there. The cases of rows that ECO 2 leaves as they
# were must pass there, as on ECO 2's RTL, and are listed apart with their reasons.
set -uo pipefail
cd "$(dirname "$0")/.."
export DESIGN=${DESIGN:?DESIGN must name the bench of ECO 2 with the RTL of mps_r2}
out=build/bench/eco2-unpatched

tests="pause_stop window reset_cfg_iommu"

# STOP written with PAUSE kept at 1 and set bits landed; ECO 1's STOP while pages are in the block, restated, and
# ECO 1's own case, whose STOP while paused ECO 2 changes; START, STOP and PAUSE in one write; STOP meeting an
# AtomicSwap waiting inside while paused; the ID version
changed="pause_stop:stop_paused_landed pause_stop:stop_paused_draining pause_stop:stop_while_draining
  pause_stop:start_stop_pause pause_stop:stop_meets_waiting_swap window:id_version"

# case|reason
unchanged=(
  "reset_cfg_iommu:cfg_reset_meets_stop_pause|the register reset takes effect at the edge at which the write of 0x6 would act, so the write is dropped and PAUSE is cleared by the reset, whatever the write would have loaded"
  "pause_stop:pause_at_window_end|no STOP is written, and ECO 2 changes only what a write with STOP set loads into PAUSE"
)

# each run goes on past its failures, so that every case prints its verdict
for test in $tests; do
  BENCH_OUT=$out/$test tools/run_bench.sh "$test" +keep_going +watchdog_us=3000 > /dev/null 2>&1
done

verdict_of() {
  grep -h "^CASE $2 " "$out/$1/run.log" 2>/dev/null | tail -1
}

status=0
for entry in $changed; do
  test=${entry%%:*}
  name=${entry#*:}
  verdict=$(verdict_of "$test" "$name")
  case "$verdict" in
    "CASE $name FAIL"*) echo "PASS $test/$name fails on the RTL of mps_r2: ${verdict#*first: }" ;;
    "CASE $name PASS") echo "FAIL $test/$name passes on the RTL of mps_r2"; status=1 ;;
    *) echo "FAIL $test/$name printed no verdict"; status=1 ;;
  esac
done
for item in "${unchanged[@]}"; do
  entry=${item%%|*}
  reason=${item#*|}
  test=${entry%%:*}
  name=${entry#*:}
  verdict=$(verdict_of "$test" "$name")
  case "$verdict" in
    "CASE $name PASS") echo "PASS $test/$name passes on the RTL of mps_r2 as on ECO 2's: $reason" ;;
    "CASE $name FAIL"*) echo "FAIL $test/$name fails on the RTL of mps_r2, whose outcome ECO 2 leaves as it was: ${verdict#*first: }"; status=1 ;;
    *) echo "FAIL $test/$name printed no verdict"; status=1 ;;
  esac
done
exit $status
