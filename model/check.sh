#!/bin/sh
# usage: check.sh MODEL RUN EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the name of the property that must fail.
# COVERS_OFF lists, separated by "|", covers that the run's constants leave unreachable.
set -eu

model=$1
run=$2
expect=$3
shift 3
dir=${MODEL_BUILD:-../build/model}
limit=${MODEL_LIMIT:-300}
mkdir -p "$dir"

# SET CONSTANTS
cp "$model" "$dir/$run.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: " "$dir/$run.m"; then
    echo "$run: FAIL, the model has no constant $key"
    exit 1
  fi
  sed -i "s/^\(  $key: \)[^;]*;/\1$value;/" "$dir/$run.m"
done

# GENERATE AND COMPILE
rumur --threads 4 --pack-state off ${RUMUR_FLAGS:-} "$dir/$run.m" -o "$dir/$run.c"
cc -std=gnu11 -O2 -mcx16 -o "$dir/$run" "$dir/$run.c" -lpthread

# RUN
start=$(date +%s)
status=0
timeout "$limit" "$dir/$run" > "$dir/$run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
log=$dir/$run.log
if [ "$status" -eq 124 ]; then
  echo "$run: FAIL, no result within $limit s"
  exit 1
fi
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -n 1)
if [ -z "$states" ]; then
  echo "$run: FAIL, no state count in $log (exit $status)"
  exit 1
fi

# JUDGE
failed=$(sed -n \
  -e 's/^[[:space:]]*Assertion failed: [^:]*:[^:]*: \(.*\)$/\1/p' \
  -e 's/^[[:space:]]*invariant "\(.*\)" failed.*/\1/p' \
  -e 's/^[[:space:]]*liveness property "\(.*\)" violated.*/\1/p' \
  -e 's/^[[:space:]]*\(deadlock\)$/\1/p' \
  -e 's/^[[:space:]]*[^ ]*\.m:[0-9.-]*: \(.*\)$/\1/p' \
  "$log" | head -n 1)
missed=$(sed -n 's/^[[:space:]]*cover "\(.*\)" not hit$/\1/p' "$log")
unexpected=$(printf '%s\n' "$missed" | grep -v -x -E "${COVERS_OFF:-^$}" | grep -v '^$' || true)

if [ "$expect" = pass ]; then
  if [ -n "$failed" ]; then
    echo "$run: FAIL, $failed ($states, $seconds s, trace in $log)"
    exit 1
  fi
  if [ -n "$unexpected" ]; then
    echo "$run: FAIL, cover not hit: $(printf '%s' "$unexpected" | tr '\n' ',') ($states, $seconds s)"
    exit 1
  fi
  if [ "$status" -ne 0 ] && ! grep -q "error(s) found" "$log"; then
    echo "$run: FAIL, verifier exit $status"
    exit 1
  fi
  echo "$run: pass ($states, $seconds s)"
else
  if [ "$failed" != "$expect" ]; then
    echo "$run: FAIL, expected \"$expect\" to fail, got \"${failed:-no error}\" ($states, $seconds s)"
    exit 1
  fi
  echo "$run: fails as expected on \"$expect\" ($states, $seconds s, trace in $log)"
fi
