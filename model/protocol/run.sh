#!/bin/sh
# ============================================================================
# run.sh                         build and check the protocol models
# ============================================================================
#
# With --switches, every fix is also switched off in turn and the run must
# then fail with the named property.

set -eu

models=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$(cd "$models/../.." && pwd)/build/model}
threads=4
limit=300
mkdir -p "$build"

# check NAME MODEL EXPECT [SED]
# EXPECT is "pass" or a pattern that the failure report must contain.
check() {
  name=$1
  model=$2
  expect=$3
  edit=${4:-}
  sed "$edit" "$models/$model" > "$build/$name.m"
  rumur --quiet --threads $threads --output "$build/$name.c" "$build/$name.m"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  start=$(date +%s)
  status=0
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "FAIL $name: time-out after $limit s"
    exit 1
  fi
  if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
      echo "FAIL $name: see $build/$name.log"
      exit 1
    fi
  elif ! grep -q "$expect" "$build/$name.log"; then
    echo "FAIL $name: expected \"$expect\", see $build/$name.log"
    exit 1
  fi
  echo "ok   $name: $states, $seconds s"
}

# Models as specified
check message  message.m  pass
check pipeline pipeline.m pass

if [ "${1:-}" = --switches ]; then
  check message_no_grant_hold message.m "copy not tracked by the directory" \
    's/^\(  GRANT_DONE_HOLD *: \)true;/\1false;/'
  check message_no_update_writeback message.m "valid copy is stale" \
    's/^\(  UPDATE_WRITEBACK *: \)true;/\1false;/'
  check pipeline_evict_at_tail pipeline.m "deadlock\|every entry frees" \
    's/^\(  EVICTION_RULE *: \)2;/\10;/'
  check pipeline_pass_parked pipeline.m "line served by two entries" \
    's/^\(  EVICTION_RULE *: \)2;/\11;/'
  check pipeline_release_at_response pipeline.m "deadlock\|every entry frees" \
    's/^\(  RELEASE_AT_WORK_DONE *: \)true;/\1false;/'
  check pipeline_no_tail_mask pipeline.m "deadlock\|every entry frees" \
    's/^\(  TAIL_RELEASE_MASK *: \)true;/\1false;/'
  check pipeline_no_forwarding pipeline.m "way read stale" \
    's/^\(  SAME_SET_FORWARDING *: \)true;/\1false;/'
fi
