#!/usr/bin/env bash
# Scan shift simulation through every chain of a final netlist
# usage: scripts/scan_shift.sh NETLIST LEVEL [SLICE_NETLIST]
set -euo pipefail

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

[ $# -ge 2 ] || fail "usage: $0 NETLIST scout_slice|scout_unit [SLICE_NETLIST]"
netlist=$1
level=$2
shift 2
case $level in
  scout_slice) expected_chains=4 ;;
  scout_unit) expected_chains=18 ;;
  *) fail "unknown level $level" ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SCAN_BUILD_DIR:-$root/build/scan/$level}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
netlists=$(realpath "$netlist")
for extra in "$@"; do
  netlists="$netlists $(realpath "$extra")"
done
for file in $netlists; do
  [ -s "$file" ] || fail "netlist $file is missing or empty"
done
for tool in yosys openroad verilator; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$build"
mkdir -p "$build"
start=$SECONDS

# Chains from the netlist
SCAN_LEVEL=$level SCAN_BUILD=$build SCAN_NETLISTS=$netlists \
  openroad -no_init -no_splash -exit -threads 1 "$root/tests/scan/trace_chains.tcl" \
  >"$build/trace.log" 2>&1 || true
grep -v '^\[WARNING ORD-2011\]' "$build/trace.log" | grep -E '^(chain|flops|SCAN|\[ERROR)' || true
grep -q '^SCAN TRACE PASS' "$build/trace.log" || fail "chain trace failed, see $build/trace.log"
chains=$(wc -l <"$build/chains.txt")
[ "$chains" -eq "$expected_chains" ] || fail "$level has $chains chains, the interface gives $expected_chains"

# Cell models from the kit's Liberty; clock gates are modelled by hand
# because read_liberty can't turn their state table into logic.
liberty_reads=""
for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{RVT,LVT,SLVT,SRAM}_SS_*.lib*; do
  liberty_reads="$liberty_reads read_liberty -ignore_miss_func $lib;"
done
yosys -q -l "$build/cells.log" -p "$liberty_reads write_verilog -noattr $build/cells.v" >/dev/null \
  || fail "yosys could not build cell models, see $build/cells.log"
for gate in $(grep -ho '^ *cell *( *ICG[A-Za-z0-9_]*' "$platform"/lib/NLDM/asap7sc7p5t_SEQ_*_SS_*.lib | sed 's/.*(\s*//' | sort -u); do
  cat >>"$build/cells.v" <<EOF
module $gate (output GCLK, input ENA, input SE, input CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# Macro models
macro_models=""
while read -r macro; do
  model=$root/tb/macros/$macro.sv
  [ -s "$model" ] || fail "no simulation model $model for macro $macro"
  macro_models="$macro_models $model"
done <"$build/macros.txt"

# Shift simulation
defines="+define+SCAN_LEVEL=$level"
[ $level = scout_unit ] && defines="$defines +define+RING_CLOCK"
verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module scan_shift_tb -GCHAINS="$chains" $defines \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --Mdir "$build/obj" -o scan_shift \
  "$build/cells.v" "$build/physical_cells.v" $macro_models $netlists "$root/tests/scan/scan_shift_tb.sv" \
  >"$build/verilator.log" 2>&1 || fail "verilator build failed, see $build/verilator.log"
status=0
"$build/obj/scan_shift" +chains="$build/chains.txt" >"$build/sim.log" 2>&1 || status=$?
grep -v '^- ' "$build/sim.log" || true
grep -q 'SCAN SHIFT FAIL' "$build/sim.log" && fail "shift simulation found a wrong bit"
[ $status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' "$build/sim.log" \
  || fail "shift simulation did not finish (exit $status), see $build/sim.log"
echo "scan shift of $level passed in $((SECONDS - start)) s"
