#!/usr/bin/env bash
# Four-state simulation of scout_unit in Icarus
set -euo pipefail

fail() {
  echo "FOURSTATE FAIL: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FOURSTATE_BUILD_DIR:-$root/build/fourstate}
here=$root/tests/fourstate

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
version=$(iverilog -V 2>&1 | sed -n 1p)
[[ $version =~ ^Icarus\ Verilog\ version\ 1[3-9] ]] || fail "Icarus 13 or later is needed, found: $version"

shopt -s nullglob
sources=("$root"/rtl/*_pkg.sv)
for file in "$root"/rtl/*.sv; do
  [[ $file == *_pkg.sv ]] || sources+=("$file")
done
[ -e "$root/rtl/scout_unit.sv" ] || fail "rtl/scout_unit.sv is missing"
for macro in fakeregfile_128x64 fakeram7_2048x39; do
  [ -s "$root/tb/macros/$macro.sv" ] || fail "tb/macros/$macro.sv is missing"
  sources+=("$root/tb/macros/$macro.sv")
done

rm -rf "$build"
mkdir -p "$build"
start=$SECONDS

iverilog -g2012 -gsupported-assertions -o "$build/fourstate.vvp" -s scout_fourstate_tb \
  "${sources[@]}" "$here/ICGx1_ASAP7_75t_R.v" "$here/scout_fourstate_tb.sv" \
  >"$build/compile.log" 2>&1 || {
  grep -v '^\s*$' "$build/compile.log" | head -n 40
  fail "Icarus could not compile the RTL, see $build/compile.log"
}

status=0
timeout 600 vvp -n "$build/fourstate.vvp" >"$build/sim.log" 2>&1 || status=$?
grep -v '^VCD info' "$build/sim.log" || true
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q 'FOURSTATE FAIL' "$build/sim.log" && fail "unknown control output or incomplete run"
grep -qx 'FOURSTATE PASS' "$build/sim.log" || fail "simulation did not finish, see $build/sim.log"
echo "four-state run passed in $((SECONDS - start)) s"
