#!/bin/sh
model=$1
source=$2
build=$3
expect=$4
message=$5
name=$(basename "$source" .m)
deadlock=stuck
if [ "$model" = bank_pipeline ]; then
  deadlock=stuttering
fi

mkdir -p "$build"
rumur --quiet --threads "${THREADS:-2}" --deadlock-detection $deadlock \
  --output "$build/$name.c" "$source" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "${TIME_LIMIT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")

if [ $status -eq 124 ]; then
  echo "$name: time limit of ${TIME_LIMIT:-300} s reached"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "$name: FAILED after $seconds s, see $build/$name.log"
    grep -A2 'error trace for' "$build/$name.log" | tail -1
    exit 1
  fi
  if grep -q ' hit 0 times' "$build/$name.log"; then
    echo "$name: a cover point was never reached"
    exit 1
  fi
  echo "$name: passed, $states states, $seconds s"
else
  if [ $status -eq 0 ] || ! grep -qF "$message" "$build/$name.log"; then
    echo "$name: expected the error \"$message\", see $build/$name.log"
    exit 1
  fi
  echo "$name: failed as expected ($message), $seconds s"
fi
