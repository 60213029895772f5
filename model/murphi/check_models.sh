#!/bin/sh
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
threads=${MODEL_THREADS:-2}
time_limit=300
failures=0

mkdir -p "$build_dir" || exit 1

# a switch names a rule of the specification; turning it off must make the model fail
check() {
  model=$1
  switch=$2
  expect=$3
  name=$model${switch:+_without_$switch}

  if [ -n "$switch" ]; then
    sed "s/^  $switch: true;/  $switch: false;/" "$source_dir/$model.m" > "$build_dir/$name.m"
    if ! grep -q "^  $switch: false;" "$build_dir/$name.m"; then
      echo "FAIL $name: switch $switch not found in $model.m"
      failures=$((failures + 1))
      return
    fi
  else
    cp "$source_dir/$model.m" "$build_dir/$name.m"
  fi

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
  reason=$(sed -n '/error trace for the error/{n;n;p;}' "$build_dir/$name.log" | sed 's/^[[:space:]]*//')

  if [ "$code" -eq 124 ]; then
    result=timeout
  elif [ "$code" -eq 0 ] && grep -q "No error found" "$build_dir/$name.log"; then
    result=pass
  elif [ "$code" -eq 1 ] && grep -q "error(s) found" "$build_dir/$name.log"; then
    result=fail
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

check task_protocol "" pass
check task_protocol WAKE_EVERY_CYCLE fail
check task_protocol VICTIM_NEEDS_ZERO_COUNT fail

check lookup_pipeline "" pass
check lookup_pipeline L2_FORWARD fail
check lookup_pipeline L0_REPLAY fail
check lookup_pipeline RECLAIM_PAST_L1_HIT fail
check lookup_pipeline WAKE_EVERY_CYCLE fail

if [ "$failures" -ne 0 ]; then
  echo "model check: $failures failure(s), logs in $build_dir"
  exit 1
fi
echo "model check: all models as expected, logs in $build_dir"
