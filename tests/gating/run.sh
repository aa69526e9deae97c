#!/usr/bin/env bash
# Macro clock gates against the original ungated memory wrappers, in Icarus
# usage: tests/gating/run.sh [RTL_FOLDER]   (default: the work tree's rtl/)
set -euo pipefail

fail() {
  echo "GATING FAIL: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${GATING_BUILD_DIR:-$root/build/gating}
here=$root/tests/gating
seeds=(1 2 3)
cycles=20000

for tool in git iverilog vvp timeout sed; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
version=$(iverilog -V 2>&1 | sed -n 1p)
[[ $version =~ ^Icarus\ Verilog\ version\ 1[3-9] ]] || fail "Icarus 13 or later is needed, found: $version"

[ -s "$root/tests/trace/ORIGINAL" ] || fail "tests/trace/ORIGINAL is missing: it names the commit of the original RTL"
original=$(tr -d '[:space:]' <"$root/tests/trace/ORIGINAL")
git -C "$root" cat-file -e "$original^{commit}" 2>/dev/null || fail "ORIGINAL names $original, which is not a commit"

current_rtl=$(realpath "${1:-$root/rtl}")
[ -d "$current_rtl" ] || fail "no RTL folder $current_rtl"

# Only this script's own folders are cleared, so that an RTL copy under the build folder survives.
mkdir -p "$build"
rm -rf "$build/original" "$build/sim"
mkdir -p "$build/original" "$build/sim"
start=$SECONDS

# Original wrappers, renamed to sit beside the current ones
wrappers=(scout_buffer scout_buffer_ram scout_index_ram scout_clock_gate)
for module in "${wrappers[@]}"; do
  git -C "$root" show "$original:rtl/$module.sv" >"$build/original/$module.sv" 2>/dev/null \
    || fail "rtl/$module.sv is missing in $original"
  sed -i -E 's/\bscout_(buffer_ram|buffer|index_ram|clock_gate)\b/original_scout_\1/g' "$build/original/$module.sv"
  grep -q "^module original_$module\b" "$build/original/$module.sv" || fail "renaming $module in its original failed"
done

# Sources: the whole current RTL, so that a wrapper may use any module of it
shopt -s nullglob
sources=("$current_rtl"/*_pkg.sv)
for file in "$current_rtl"/*.sv; do
  [[ $file == *_pkg.sv ]] || sources+=("$file")
done
for module in "${wrappers[@]}"; do
  [ -s "$current_rtl/$module.sv" ] || fail "$current_rtl/$module.sv is missing"
  sources+=("$build/original/$module.sv")
done
for file in tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_2048x39.sv tests/fourstate/ICGx1_ASAP7_75t_R.v; do
  [ -s "$root/$file" ] || fail "$file is missing"
  sources+=("$root/$file")
done
for file in gating_clock_check gating_buffer_pair gating_index_pair gating_ram_pair gating_tb; do
  [ -s "$here/$file.sv" ] || fail "tests/gating/$file.sv is missing"
  sources+=("$here/$file.sv")
done

iverilog -g2012 -gsupported-assertions -o "$build/sim/gating.vvp" -s gating_tb "${sources[@]}" \
  >"$build/sim/compile.log" 2>&1 || {
  grep -v '^\s*$' "$build/sim/compile.log" | head -n 40
  fail "Icarus could not compile, see $build/sim/compile.log"
}

echo "original wrappers: $original"
echo "current RTL: $current_rtl"

# One simulation per seed, side by side
declare -A runs
for seed in "${seeds[@]}"; do
  timeout 120 vvp -n "$build/sim/gating.vvp" +seed=$seed +cycles=$cycles >"$build/sim/seed$seed.log" 2>&1 &
  runs[$seed]=$!
done

failed=""
for seed in "${seeds[@]}"; do
  log=$build/sim/seed$seed.log
  status=0
  wait "${runs[$seed]}" || status=$?
  if grep -q 'GATING FAIL' "$log"; then
    grep "GATING FAIL" "$log" | head -n 8
    echo "seed $seed: the gated wrappers differ from the original, see $log"
    failed="$failed $seed"
  elif [ $status -eq 124 ]; then
    echo "seed $seed: the simulation timed out, see $log"
    failed="$failed $seed"
  elif [ $status -ne 0 ]; then
    echo "seed $seed: the simulation ended with status $status, see $log"
    failed="$failed $seed"
  elif ! grep -qx 'GATING PASS' "$log"; then
    echo "seed $seed: the simulation did not finish, see $log"
    failed="$failed $seed"
  else
    echo "seed $seed: $(grep '^cycles' "$log")"
  fi
done
[ -z "$failed" ] || fail "seeds$failed failed"
echo "gating check passed in $((SECONDS - start)) s"
