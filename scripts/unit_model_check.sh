#!/usr/bin/env bash
# scout_unit's Liberty model against the unit's own timing on its final netlist and parasitics, at SS and FF
# usage: scripts/unit_model_check.sh [HANDOFF [REPORTS]]
set -uo pipefail

fail() {
  echo "MODEL CHECK FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
views=$(realpath -m "${1:-$root/build/handoff/base}")
reports=$(realpath -m "${2:-$root/build/model_check/$(basename "$views")}")
command -v sta >/dev/null || fail "sta is not installed"
for file in scout_unit.v scout_unit_slow.lib scout_unit_fast.lib scout_unit_slow_early.lib scout_unit_fast_early.lib \
  scout_unit_slow.spef scout_unit_fast.spef scout_slice_slow.lib scout_slice_fast.lib; do
  [ -s "$views/$file" ] || fail "missing or empty input $views/$file"
done
rm -rf "${reports:?}"
mkdir -p "$reports"

# Each corner times the unit and then its model, one thread a session, the two corners side by side.
run_corner() {
  local corner=$1
  for role in unit model; do
    CHECK_ROLE=$role CHECK_CORNER=$corner CHECK_VIEWS=$views CHECK_REPORTS=$reports \
      timeout 3600 sta -no_init -no_splash -threads 1 -exit "$root/scripts/unit_model_check.tcl" \
      >"$reports/${role}_$corner.log" 2>&1 || return
  done
}
run_corner SS &
run_corner FF &
wait

# Summary
failed=""
for corner in SS FF; do
  [ -s "$reports/$corner/compare.rpt" ] && cat "$reports/$corner/compare.rpt"
  grep -h "^model check $corner: \(.*budgets count\|largest\|FAIL\)" "$reports/unit_$corner.log" "$reports/model_$corner.log" 2>/dev/null
  verdict=$(grep -h "^MODEL CHECK \(PASS\|FAIL\) $corner" "$reports/unit_$corner.log" "$reports/model_$corner.log" 2>/dev/null | tail -n 1)
  [ -n "$verdict" ] && echo "$verdict"
  case $verdict in
    "MODEL CHECK PASS $corner"*) ;;
    "") failed="$failed; $corner: no verdict, see $reports" ;;
    *) failed="$failed; ${verdict#MODEL CHECK FAIL }" ;;
  esac
done

echo "reports in $reports"
[ -z "$failed" ] || fail "${failed#; }"
echo "MODEL CHECK PASS"
