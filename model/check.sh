#!/bin/sh
# Build and run one rumur model: check.sh MODEL BUILD NAME BOUND EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the assertion that must fail.
set -eu
model=$1 build=$2 name=$3 bound=$4 expect=$5
shift 5
threads=${THREADS:-4}
limit=${TIMEOUT:-300}
mkdir -p "$build"
source_file=$build/$name.m
cp "$model" "$source_file"

# constant overrides for the fault runs
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant *: " "$source_file" || { echo "$name: no constant $constant"; exit 1; }
  sed -i "s/^\(  $constant *: \).*;/\1$value;/" "$source_file"
done

rumur --threads "$threads" --pack-state off --deadlock-detection stuck --bound "$bound" \
  "$source_file" -o "$build/$name.c"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

pin=""
if [ -n "${CPUS:-}" ]; then
  pin="taskset -c $CPUS"
fi
start=$(date +%s)
status=0
timeout "$limit" $pin "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

# a time-out or a missing summary is a failure, never a pass
if [ "$status" -eq 124 ] || [ -z "$explored" ]; then
  echo "$name: FAIL, no result after ${seconds} s (exit $status)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if grep -q "No error found" "$build/$name.log" && [ "$status" -eq 0 ]; then
    echo "$name: PASS, $explored, ${seconds} s"
    exit 0
  fi
  grep -E "Assertion failed|error:|deadlock" "$build/$name.log" | head -3
  echo "$name: FAIL, $explored, ${seconds} s, trace in $build/$name.log"
  exit 1
fi
if grep -q "Assertion failed.*$expect" "$build/$name.log"; then
  echo "$name: PASS, fault caught ($expect), $explored, ${seconds} s"
  exit 0
fi
grep -E "Assertion failed|error:|No error found" "$build/$name.log" | head -3
echo "$name: FAIL, fault not caught, expected \"$expect\""
exit 1
