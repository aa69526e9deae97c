#!/usr/bin/env bash
# Port trace comparison of the sustained and the credit shortage workloads, original RTL against current
# usage: tests/trace/run.sh [RTL_FOLDER]   (default: the work tree's rtl/)
set -euo pipefail

fail() {
  echo "TRACE FAIL: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TRACE_BUILD_DIR:-$root/build/trace}
here=$root/tests/trace

for tool in git verilator awk cmp; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -s "$here/ORIGINAL" ] || fail "tests/trace/ORIGINAL is missing: it must name the commit of the original RTL"
[ "$(wc -l <"$here/ORIGINAL")" -eq 1 ] || fail "tests/trace/ORIGINAL must hold exactly one line"
original=$(tr -d '[:space:]' <"$here/ORIGINAL")
git -C "$root" cat-file -e "$original^{commit}" 2>/dev/null || fail "ORIGINAL names $original, which is not a commit"

current_rtl=$(realpath "${1:-$root/rtl}")
[ -d "$current_rtl" ] || fail "no RTL folder $current_rtl"

rm -rf "$build"
mkdir -p "$build/original" "$build/current/rtl"
start=$SECONDS

# Sources of both revisions; the current one takes the work tree's macro models
git -C "$root" archive "$original" rtl tb/macros | tar -x -C "$build/original" \
  || fail "git archive of $original failed"
cp "$current_rtl"/*.sv "$build/current/rtl/" || fail "no SystemVerilog in $current_rtl"
mkdir -p "$build/current/tb"
cp -r "$root/tb/macros" "$build/current/tb/" || fail "tb/macros is missing"

workloads=(sustained shortage)

# Build one revision and run every workload on it
run_revision() {
  local name=$1
  local tree=$build/$name
  local sources=()
  local file
  for file in "$tree"/rtl/*_pkg.sv; do
    [ -e "$file" ] && sources+=("$file")
  done
  for file in "$tree"/rtl/*.sv; do
    [[ $file == *_pkg.sv ]] || sources+=("$file")
  done
  for file in fakeregfile_128x64 fakeram7_2048x39; do
    [ -s "$tree/tb/macros/$file.sv" ] || fail "$name: tb/macros/$file.sv is missing"
    sources+=("$tree/tb/macros/$file.sv")
  done
  # Zero start values on both sides: data registers without a reset (the
  # link data before its first beat) would otherwise differ at random.
  verilator --binary --timing -j 4 --x-assign 0 --x-initial 0 \
    -Wno-fatal -Wno-lint -Wno-style --top-module scout_trace_tb \
    --Mdir "$tree/obj" -o trace_sim \
    "${sources[@]}" "$root/tests/fourstate/ICGx1_ASAP7_75t_R.v" "$here/scout_trace_tb.sv" \
    >"$tree/build.log" 2>&1 || fail "$name: verilator build failed, see $tree/build.log"
  local workload
  local log
  local status
  for workload in "${workloads[@]}"; do
    log=$tree/$workload.log
    status=0
    timeout 1200 "$tree/obj/trace_sim" +workload=$workload +trace="$tree/$workload.trace" >"$log" 2>&1 || status=$?
    grep -q 'TRACE FAIL' "$log" && fail "$name $workload: $(grep 'TRACE FAIL' "$log" | head -n 1)"
    [ $status -eq 0 ] || fail "$name $workload: simulation ended with status $status, see $log"
    grep -qx 'TRACE DONE' "$log" || fail "$name $workload: simulation did not finish, see $log"
    if grep -E '^link[0-3] beats 0$|^index beats 0$' "$log"; then
      fail "$name $workload: a link sent nothing, so the workload did not run"
    fi
    echo "$name $workload: $(grep -E '^crossings' "$log")"
  done
  echo "$name shortage: $(grep -E '^index markers' "$tree/shortage.log")"
}

echo "original RTL: $original"
echo "current RTL: $current_rtl"
run_revision original
run_revision current

# Cycle-by-cycle comparison of one workload
compare_traces() {
  local workload=$1
  local original_trace=$build/original/$workload.trace
  local current_trace=$build/current/$workload.trace
  local lines
  lines=$(wc -l <"$original_trace")
  [ "$lines" -gt 1000 ] || fail "$workload: the original trace has only $lines lines"
  if cmp -s "$original_trace" "$current_trace"; then
    echo "$workload: traces equal over $((lines - 1)) core cycles"
    return 0
  fi
  awk -v workload="$workload" '
    FNR == 1 { if (NR == 1) for (i = 1; i <= NF; i++) port[i - 1] = $i; next }
    NR == FNR { original[FNR] = $0; last = FNR; next }
    {
      if (!(FNR in original)) { print workload ": the current trace runs on past cycle " last - 1; exit }
      if ($0 == original[FNR]) next
      split(original[FNR], before, " ")
      for (i = 1; i <= NF; i++)
        if ($i != before[i]) {
          print workload ": first difference in core cycle " $1 " on " port[i] ": original " before[i] ", current " $i
          exit
        }
    }
  ' "$original_trace" "$current_trace"
  if [ "$(wc -l <"$current_trace")" -lt "$lines" ]; then
    echo "$workload: the current trace ends after $(($(wc -l <"$current_trace") - 1)) cycles"
  fi
  return 1
}

differing=""
for workload in "${workloads[@]}"; do
  compare_traces "$workload" || differing="$differing $workload"
done
[ -z "$differing" ] || fail "port traces differ:$differing"
echo "trace comparison passed in $((SECONDS - start)) s"
