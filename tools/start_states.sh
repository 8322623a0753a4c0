#!/bin/bash
# usage: tools/start_states.sh; runs the reset test from all ones and from random start states of the block
set -uo pipefail
cd "$(dirname "$0")/.."
work=${BUILD:-build/mps}/start-states
limit=300
rm -rf "$work"
mkdir -p "$work"

# name, start state of the block, seed of the simulator and the bench
runs=(
  "all-ones 1 1"
  "random-1 random:1 1"
  "random-2 random:2 2"
  "random-3 random:3 3"
)

run() {
  local name=$1 start=$2 seed=$3 begin=$SECONDS
  BENCH_OUT=$work/$name BENCH_CACHE=$work/cache timeout $limit tools/run_bench.sh reset_all \
    --two-state="$start" --two-state-module mps --seed "$seed" +seed="$seed" > /dev/null 2>&1
  echo "$? $((SECONDS - begin))" > "$work/$name.status"
}

# two runs at a time, each with two threads
for entry in "${runs[@]}"; do
  read -r name start seed <<< "$entry"
  [ "$(jobs -r | wc -l)" -ge 2 ] && wait -n
  run "$name" "$start" "$seed" &
done
wait

failed=0
for entry in "${runs[@]}"; do
  read -r name start seed <<< "$entry"
  case $start in
    1) state="all ones" ;;
    *) state="random state ${start#random:}" ;;
  esac
  label="start-states $name: reset_all from $state, bench seed $seed"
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
