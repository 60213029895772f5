#!/bin/sh
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
threads=${MODEL_THREADS:-2}
time_limit=300
failures=0

mkdir -p "$build_dir" || exit 1

# each setting replaces one constant of the model, for example L2_FORWARD=false
check() {
  expect=$1
  model=$2
  name=$3
  shift 3

  cp "$source_dir/$model.m" "$build_dir/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant: [a-z0-9]*;/  $constant: $value;/" "$build_dir/$name.m"
    if ! grep -q "^  $constant: $value;" "$build_dir/$name.m"; then
      echo "FAIL $name: constant $constant not found in $model.m"
      failures=$((failures + 1))
      return
    fi
  done

  if ! rumur --threads "$threads" --output "$build_dir/$name.c" "$build_dir/$name.m" \
     || ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread; then
    echo "FAIL $name: verifier did not build"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$name" > "$build_dir/$name.log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build_dir/$name.log")
  reason=$(sed -n '/error trace for the error/{n;n;p;}; /liveness property .* violated/p' "$build_dir/$name.log" \
    | head -1 | sed 's/^[[:space:]]*//; s/:$//')

  # a cover that is never reached also counts as an error, but without a trace
  if [ "$code" -eq 124 ]; then
    result=timeout
  elif [ "$code" -eq 0 ] && grep -q "No error found" "$build_dir/$name.log"; then
    result=pass
  elif [ "$code" -eq 1 ] && [ -n "$reason" ]; then
    result=fail
  elif [ "$code" -eq 1 ] && grep -q "not hit" "$build_dir/$name.log"; then
    result=uncovered
    reason=$(grep "not hit" "$build_dir/$name.log" | sed 's/^[[:space:]]*//' | tr '\n' ' ')
  else
    result=crash
  fi

  if [ "$result" = "$expect" ]; then
    echo "PASS $name: $result as expected, ${states:-?} states, $seconds s ${reason:+($reason)}"
  else
    echo "FAIL $name: $result, expected $expect, ${states:-?} states, $seconds s ${reason:+($reason)}"
    failures=$((failures + 1))
  fi
}

# RTL form with the write copy, no replay from L1, the victim release cycle and the release engine
rtl="L0_REPLAY=false L1_WRITE_COPY=true NO_RECLAIM_REPLAY=true VICTIM_RELEASE_CYCLE=true RELEASE_ENGINE=true"

check pass task_protocol task_protocol
check fail task_protocol task_protocol_without_wake_every_cycle WAKE_EVERY_CYCLE=false
check fail task_protocol task_protocol_without_victim_zero_count VICTIM_NEEDS_ZERO_COUNT=false

check pass lookup_pipeline lookup_pipeline
check fail lookup_pipeline lookup_pipeline_without_l2_forward L2_FORWARD=false
check fail lookup_pipeline lookup_pipeline_without_l0_replay L0_REPLAY=false
check fail lookup_pipeline lookup_pipeline_without_reclaim_past_l1 RECLAIM_PAST_L1_HIT=false
check fail lookup_pipeline lookup_pipeline_without_wake_every_cycle WAKE_EVERY_CYCLE=false

check pass lookup_pipeline lookup_pipeline_rtl $rtl
check fail lookup_pipeline lookup_pipeline_rtl_without_write_copy $rtl L1_WRITE_COPY=false
check fail lookup_pipeline lookup_pipeline_rtl_without_victim_wait $rtl VICTIM_WAITS_FOR_ENGINE=false
check fail lookup_pipeline lookup_pipeline_rtl_without_check_drop $rtl CHECK_DROPPED_BY_VICTIM=false
check fail lookup_pipeline lookup_pipeline_rtl_without_reclaim_past_l1 $rtl RECLAIM_PAST_L1_HIT=false

if [ "$failures" -ne 0 ]; then
  echo "model check: $failures failure(s), logs in $build_dir"
  exit 1
fi
echo "model check: all models as expected, logs in $build_dir"
