#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 MODEL.m RUN_NAME pass|ERROR_TEXT [CONSTANT=VALUE ...]" >&2
  exit 2
fi
model=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

command -v rumur >/dev/null || { echo "$name: rumur is not installed (apt-get install rumur)"; exit 1; }
[ -f "$model" ] || { echo "$name: no model $model"; exit 1; }
mkdir -p "$build"

# CONSTANTS
source_file="$build/$name.m"
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: [^;]*;" "$source_file" || { echo "$name: $model has no constant $constant"; exit 1; }
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source_file"
  grep -q "^  $constant: $value;" "$source_file" || { echo "$name: could not set $constant"; exit 1; }
done

# GENERATE AND BUILD
rumur --quiet --threads "$threads" --deadlock-detection off --output "$build/$name.c" "$source_file"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# CHECK
log="$build/$name.log"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time-out after ${limit} s"
  exit 1
fi

explored=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$log" | tail -n 1 | awk '{print $1}' || true)
if [ -z "$explored" ]; then
  echo "$name: FAIL, no result in $log (exit $status)"
  exit 1
fi
error=$(grep -A 2 "error trace for the error" "$log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)

summary="$name: $explored states in $seconds s"
if [ "$expect" = "pass" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$summary, no error found"
    exit 0
  fi
  echo "$summary, FAIL: ${error:-exit $status}"
  exit 1
fi

if [ "$status" -ne 0 ] && [ -n "$error" ] && [[ "$error" == *"$expect"* ]]; then
  echo "$summary, found as expected: $error"
  exit 0
fi
echo "$summary, FAIL: expected \"$expect\", seen \"${error:-no error}\""
exit 1
