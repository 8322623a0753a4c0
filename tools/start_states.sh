#!/bin/bash
# usage: tools/start_states.sh; runs the bench from all ones and from random start states of the block
set -uo pipefail
cd "$(dirname "$0")/.."
work=${BUILD:-build/mps}/start-states
limit=300
rm -rf "$work"
mkdir -p "$work"

# Every test starts from all ones and from one random state, and the reset tests from three.
tests=(workload marks duplicates backpressure errors pause_stop window scan_clock)
resets=(reset_core reset_net reset_cfg_iommu reset_all)
runs=()
for test in "${tests[@]}" "${resets[@]}"; do
  runs+=("$test-all-ones $test 1 1")
done
for index in "${!tests[@]}"; do
  seed=$((index % 3 + 1))
  runs+=("${tests[$index]}-random-$seed ${tests[$index]} random:$seed $seed")
done
for test in "${resets[@]}"; do
  for seed in 1 2 3; do
    runs+=("$test-random-$seed $test random:$seed $seed")
  done
done

run() {
  local name=$1 test=$2 start=$3 seed=$4 begin=$SECONDS
  BENCH_OUT=$work/$name BENCH_CACHE=$work/cache timeout $limit tools/run_bench.sh "$test" \
    --two-state="$start" --two-state-module mps --seed "$seed" +seed="$seed" > /dev/null 2>&1
  echo "$? $((SECONDS - begin))" > "$work/$name.status"
}

# four runs at a time, each with two threads
for entry in "${runs[@]}"; do
  read -r name test start seed <<< "$entry"
  [ "$(jobs -r | wc -l)" -ge 4 ] && wait -n
  run "$name" "$test" "$start" "$seed" &
done
wait

failed=0
for entry in "${runs[@]}"; do
  read -r name test start seed <<< "$entry"
  case $start in
    1) state="all ones" ;;
    *) state="random state ${start#random:}" ;;
  esac
  label="start-states $name: $test from $state, bench seed $seed"
  log=$work/$name/run.log
  status=none
  seconds=0
  [ -f "$work/$name.status" ] && read -r status seconds < "$work/$name.status"
  fault=$(grep -m1 -A1 -e '^ERROR' -e '^BENCH FAIL' "$log" 2>/dev/null | tr -s ' \n' ' ')
  if [ ! -s "$log" ] || [ "$status" = none ]; then
    echo "FAIL $label: no output"
  elif [ "$status" = 124 ]; then
    echo "FAIL $label: timed out after $limit s"
  elif [ -n "$fault" ]; then
    echo "FAIL $label: $fault(exit $status, $seconds s)"
  elif [ "$status" != 0 ] || [ "$(grep '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL $label: exit $status without BENCH PASS ($seconds s)"
  else
    echo "PASS $label ($seconds s)"
    continue
  fi
  failed=1
done
exit $failed
