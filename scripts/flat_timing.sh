#!/usr/bin/env bash
# Flat timing of scout_unit with its four slices, both modes at SS and FF, from the sign-off runs of both levels
# usage: scripts/flat_timing.sh [SLICE_RUN [UNIT_RUN [REPORTS]]]
# SLICE_RUN 'none' with FLAT_TOP=scout_slice times a slice run, given as UNIT_RUN, alone.
set -uo pipefail

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
slice_run=${1:-$root/build/signoff/slice_full}
unit_run=${2:-$root/build/signoff/unit_full}
reports=${3:-$root/build/flat}
[ "$slice_run" = none ] || slice_run=$(realpath -m "$slice_run")
unit_run=$(realpath -m "$unit_run")
reports=$(realpath -m "$reports")
command -v sta >/dev/null || fail "sta is not installed"

# Inputs
runs=$unit_run
[ "$slice_run" = none ] || runs="$runs $slice_run"
for run in $runs; do
  for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do
    [ -s "$run/$file" ] || fail "missing or empty input $run/$file"
  done
done

# Sessions, two at a time with one thread each
sessions="func_SS func_FF shift_SS shift_FF"
mkdir -p "$reports"
for session in $sessions; do
  rm -rf "${reports:?}/$session" "$reports/$session.log" "$reports/$session.status"
done

run_session() {
  local session=$1
  local start=$SECONDS
  FLAT_MODE=${session%_*} FLAT_CORNER=${session#*_} FLAT_REPORTS=$reports/$session \
    FLAT_TOP_RUN=$unit_run FLAT_BLOCK_RUN=$slice_run \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" \
    >"$reports/$session.log" 2>&1
  echo "$? $((SECONDS - start))" >"$reports/$session.status"
}

set -- $sessions
while [ $# -gt 0 ]; do
  run_session "$1" &
  [ $# -gt 1 ] && run_session "$2" &
  wait
  shift $(($# > 1 ? 2 : 1))
done

# Summary
failed=""
for session in $sessions; do
  mode=${session%_*}
  corner=${session#*_}
  log=$reports/$session.log
  status=missing
  seconds=?
  [ -s "$reports/$session.status" ] && read -r status seconds <"$reports/$session.status"
  grep -h "^flat $mode $corner: " "$log" 2>/dev/null | grep -v ": FAIL " | sed 's/^flat //'
  verdict=$(grep -h "^FLAT TIMING \(PASS\|FAIL\) $mode $corner" "$log" 2>/dev/null | tail -n 1)
  echo "$mode $corner: $seconds s"
  if [ "$status" = 0 ] && [ "$verdict" = "FLAT TIMING PASS $mode $corner" ]; then
    continue
  elif [ -n "$verdict" ]; then
    failed="$failed; ${verdict#FLAT TIMING FAIL }"
  elif [ "$status" = 124 ]; then
    failed="$failed; $mode $corner: timed out"
  else
    failed="$failed; $mode $corner: sta ended with status $status and no verdict, see $log"
  fi
done

echo "reports in $reports"
[ -z "$failed" ] || fail "${failed#; }"
echo "FLAT TIMING PASS"
