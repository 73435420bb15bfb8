#!/bin/bash
# scan shift simulation of the gate-level netlist of a database
# usage: scripts/scan_shift.sh database [output folder]   (default output: build/scan_shift)
set -uo pipefail
cd "$(dirname "$0")/.."

fail() { echo "SCAN_SHIFT FAIL: $1"; exit 1; }

[ $# -ge 1 ] || fail "no database given"
database=$(realpath -e "$1" 2>/dev/null) || fail "$1 not found"
out=$(realpath -m "${2:-build/scan_shift}")
rm -rf "$out"
mkdir -p "$out"

for tool in openroad iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
for group in AO INVBUF OA SIMPLE; do
    [ -f "$models/asap7sc7p5t_${group}_RVT_TT_201020.v" ] || fail "$models/asap7sc7p5t_${group}_RVT_TT_201020.v not found"
done
sequential="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$sequential" ] || fail "$sequential not found"

# netlist and chain trace
SCAN_DB="$database" SCAN_OUT="$out" timeout 600 openroad -exit -no_splash -threads 1 scripts/scan_shift.tcl \
    > "$out/trace.log" 2>&1
trace_status=$?
grep -E '^(PASS|FAIL) ' "$out/trace.log"
grep -q '^scan_shift: error' "$out/trace.log" && fail "$(grep '^scan_shift: error' "$out/trace.log" | head -1)"
[ -s "$out/netlist.v" ] && [ -s "$out/chains.txt" ] && [ -s "$out/flops.txt" ] \
    || { tail -5 "$out/trace.log"; fail "trace did not finish"; }
[ "$(grep -cE '^(PASS|FAIL)  chain_' "$out/trace.log")" = 10 ] || fail "trace did not report every chain"

# The kit has behavioural models for RVT only, and LVT and SLVT cells share their function,
# so the simulated netlist takes the RVT names.
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$out/netlist.v" > "$out/netlist_rvt.v"

# With no delay anywhere, a flop behind a deeper clock path in delta cycles can take the
# value that its neighbour has just clocked. Flop outputs get 100 ps in a copy of the models.
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$sequential" > "$out/sequential_delayed.v"
[ "$(grep -c 'buf #0.1' "$out/sequential_delayed.v")" -gt 0 ] || fail "no flop output found in $sequential"

# simulation
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb scripts/scan_shift_tb.v "$out/netlist_rvt.v" \
    tb/macros/*.v "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$out/sequential_delayed.v" \
    > "$out/build.log" 2>&1 || { grep -v warning "$out/build.log" | head -20; fail "build"; }
timeout 900 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" +flops="$(cat "$out/flops.txt")" \
    > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; fail "run"; }
grep -E '^(PASS|FAIL)  shift_|^scan_shift:' "$out/run.log"

grep -q '^SCAN_SHIFT FAIL' "$out/run.log" && fail "shift simulation"
[ "$(grep -c '^SCAN_SHIFT PASS$' "$out/run.log")" = 1 ] || fail "no verdict from the simulation"
[ "$trace_status" = 0 ] || fail "chain trace"
echo "SCAN_SHIFT PASS"
