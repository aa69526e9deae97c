#!/usr/bin/env bash
# Index link when the entry write meets a waiting read, a lap or a slow receiver, in Verilator
# usage: tests/index_link/run.sh [RTL_FOLDER]   (default: the work tree's rtl/)
set -euo pipefail

fail() {
  echo "INDEX LINK FAIL: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${INDEX_LINK_BUILD_DIR:-$root/build/index_link}
here=$root/tests/index_link
jobs=4

for tool in verilator make g++ timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

rtl=$(realpath "${1:-$root/rtl}")
[ -d "$rtl" ] || fail "no RTL folder $rtl"
[ -s "$rtl/scout_unit.sv" ] || fail "$rtl/scout_unit.sv is missing"

# Only this script's own folder is cleared, so that an RTL copy under the build folder survives.
mkdir -p "$build"
rm -rf "$build/sim"
mkdir -p "$build/sim"
start=$SECONDS

shopt -s nullglob
sources=("$rtl"/*_pkg.sv)
for file in "$rtl"/*.sv; do
  [[ $file == *_pkg.sv ]] || sources+=("$file")
done
for file in tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_2048x39.sv tests/fourstate/ICGx1_ASAP7_75t_R.v \
  tests/index_link/index_link_tb.sv; do
  [ -s "$root/$file" ] || fail "$file is missing"
  sources+=("$root/$file")
done

# The bench runs for seconds, so we build without C++ optimisation, which takes minutes on this design.
timeout 600 verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
  --top-module index_link_tb --Mdir "$build/sim/obj" -o index_link_sim "${sources[@]}" \
  >"$build/sim/build.log" 2>&1 || {
  grep -E '%Error' "$build/sim/build.log" | head -n 20 || true
  fail "verilator could not build the bench, see $build/sim/build.log"
}

echo "RTL: $rtl"

# Runs, at most $jobs at a time
names=(race lap slow24 slow25 slow30 slow_full25)
declare -A arguments=(
  [race]="+test=race +seed=1"
  [lap]="+test=lap +seed=1"
  [slow24]="+test=slow +seed=2 +delay=24"
  [slow25]="+test=slow +seed=3 +delay=25"
  [slow30]="+test=slow +seed=4 +delay=30"
  [slow_full25]="+test=slow_full +seed=5 +delay=25"
)
running=0
for name in "${names[@]}"; do
  if [ $running -eq $jobs ]; then
    wait -n || true
    running=$((running - 1))
  fi
  (
    status=0
    # shellcheck disable=SC2086
    timeout 120 "$build/sim/obj/index_link_sim" ${arguments[$name]} >"$build/sim/$name.log" 2>&1 || status=$?
    echo $status >"$build/sim/$name.status"
  ) &
  running=$((running + 1))
done
wait

failed=""
for name in "${names[@]}"; do
  log=$build/sim/$name.log
  status=$(cat "$build/sim/$name.status" 2>/dev/null || echo missing)
  grep -E ': (PASS|FAIL)' "$log" | grep -v '^INDEX LINK' | sed "s/^/$name: /" || true
  if grep -q 'INDEX LINK FAIL' "$log"; then
    grep 'INDEX LINK FAIL' "$log" | head -n 8 | sed "s/^/$name: /"
    verdict="FAIL"
  elif [ "$status" = 124 ]; then
    verdict="FAIL, the simulation timed out"
  elif [ "$status" != 0 ]; then
    verdict="FAIL, the simulation ended with status $status"
  elif ! grep -qx 'INDEX LINK PASS' "$log"; then
    verdict="FAIL, the simulation did not finish"
  else
    verdict="PASS"
  fi
  echo "$name run: $verdict, see $log"
  [ "$verdict" = PASS ] || failed="$failed $name"
done
[ -z "$failed" ] || fail "runs$failed failed"
echo "index link check passed in $((SECONDS - start)) s"
