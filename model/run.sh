#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=${MODEL_THREADS:-2}
limit=300
status=0

mkdir -p "$out"

# check NAME MODEL EXPECTED [EDIT...]
# a model with a design rule edited out must fail with the EXPECTED error
check() {
  name=$1
  model=$root/model/$2.m
  expected=$3
  shift 3

  source=$out/$name.m
  cp "$model" "$source"
  for edit in "$@"; do
    sed -i "$edit" "$source"
  done

  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
      --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL  $name: rumur could not translate the model"
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL  $name: verifier did not compile"
    status=1
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

  if [ "$code" -eq 124 ]; then
    echo "FAIL  $name: no verdict within $limit s"
    status=1
  elif [ -z "$expected" ]; then
    if [ "$code" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "PASS  $name: $states states, $seconds s"
    else
      echo "FAIL  $name: $(grep -m 1 -E 'failed|deadlock|not hit|undefined' "$out/$name.log")"
      status=1
    fi
  else
    if [ "$code" -ne 0 ] && grep -q "error(s) found" "$out/$name.log" \
        && grep -q "$expected" "$out/$name.log"; then
      echo "PASS  $name: fails as expected ($expected), $states states, $seconds s"
    else
      echo "FAIL  $name: expected the error '$expected'"
      status=1
    fi
  fi
}

check page_lifecycle page_lifecycle ""
check page_lifecycle_no_discard page_lifecycle \
  "page sent under another page's header" \
  "s/DISCARD_ON_NET_RESET : true;/DISCARD_ON_NET_RESET : false;/"
check page_lifecycle_no_remark page_lifecycle \
  "destination holds the newest data after the final pass" \
  "s/REMARK_AFTER_STREAM_LOST : true;/REMARK_AFTER_STREAM_LOST : false;/"
check page_lifecycle_early_bit page_lifecycle \
  "destination holds the newest data after the final pass" \
  "s/BIT_AFTER_WRITE_VISIBLE : true;/BIT_AFTER_WRITE_VISIBLE : false;/" \
  "s/NET_RESETS : 1;/NET_RESETS : 0;/"
check page_lifecycle_receiver_kept page_lifecycle \
  "later copy carries an earlier sequence" \
  "s/RECEIVER_RESET_WITH_STREAM : true;/RECEIVER_RESET_WITH_STREAM : false;/"
check page_lifecycle_unbounded_marks page_lifecycle \
  "marks requeued a slot twice in one claim" \
  "s/MARKS_IGNORED_ON_REQUEUED_COPY : true;/MARKS_IGNORED_ON_REQUEUED_COPY : false;/"

check slot_pipeline slot_pipeline ""
check slot_pipeline_completion_wins slot_pipeline \
  "descriptor dropped and its page lost" \
  "s/HIT_COUNTS_AT_COMPLETION : true;/HIT_COUNTS_AT_COMPLETION : false;/"
check slot_pipeline_stale_hit slot_pipeline \
  "descriptor dropped and its page lost" \
  "s/CLAIM_RECHECKS_FREE : true;/CLAIM_RECHECKS_FREE : false;/"
check slot_pipeline_double_push slot_pipeline \
  "two pushes into the read queue in one cycle" \
  "s/CLAIM_WAITS_FOR_REQUEUE : true;/CLAIM_WAITS_FOR_REQUEUE : false;/"

check segment_buffer segment_buffer ""
check segment_buffer_arrival_order segment_buffer \
  "descriptor for a bit that was not harvested" \
  "s/WRITE_AT_RESERVED_ADDRESS : true;/WRITE_AT_RESERVED_ADDRESS : false;/"
check segment_buffer_clear_wins segment_buffer \
  "two writes to the segment buffer in one cycle" \
  "s/CLEAR_YIELDS_TO_WORD : true;/CLEAR_YIELDS_TO_WORD : false;/"
check segment_buffer_stale_reread segment_buffer \
  "bit issued twice" \
  "s/NO_READ_UNDER_PENDING_CLEAR : true;/NO_READ_UNDER_PENDING_CLEAR : false;/"
check segment_buffer_early_release segment_buffer \
  "harvested bit never issued" \
  "s/RELEASE_AFTER_LAST_CLEAR : true;/RELEASE_AFTER_LAST_CLEAR : false;/"

exit $status
