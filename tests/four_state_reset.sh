#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Each kept case breaks the RTL on purpose, so the check must fail on it.
if [ "${1:-}" = "--cases" ]; then
  for patch_file in tests/cases/four_state_*.patch; do
    [ -f "$patch_file" ] || { echo "FOUR-STATE CHECK FAILED: no cases in tests/cases"; exit 1; }
    if "$0" "$patch_file" > /dev/null 2>&1; then
      echo "FOUR-STATE CHECK FAILED: $patch_file was not caught"
      exit 1
    fi
    echo "caught: $patch_file"
  done
  exit 0
fi

case_patch="${1:-}"
work=build/tb/four_state
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"

fail() {
  echo "FOUR-STATE CHECK FAILED: $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.v "$work/rtl/" || fail "no RTL to copy"
if [ -n "$case_patch" ]; then
  patch -s -p1 -d "$work" < "$case_patch" || fail "$case_patch does not apply to the RTL"
fi

rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "design.json unreadable"
sources=""
for file in $rtl_files; do
  sources="$sources $work/$file"
done

# The kit's cell models are read in place for the clock gate; Icarus skips their timing checks.
iverilog -g2012 -o "$work/sim" -s four_state_reset_tb tests/four_state_reset_tb.v $sources sim/*.v \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "iverilog could not build the simulation"; }

timeout 600 vvp -n "$work/sim" > "$work/run.log" 2>&1
status=$?
grep -E "ERROR|FOUR-STATE" "$work/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "^FOUR-STATE PASS$" "$work/run.log" || fail "unknown control outputs after reset (see $work/run.log)"
echo "FOUR-STATE CHECK PASSED"
