#!/bin/bash
# four-state simulation in Icarus: no control output of the top is unknown after reset
# usage: scripts/xcheck.sh [design files...]   (default: the RTL of design.json)
# output in XCHECK_OUT (default: build/xcheck)
set -euo pipefail
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog not found"; exit 1; }
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "XCHECK FAIL: $cells not found"; exit 1; }

if [ $# -gt 0 ]; then
    design=("$@")
else
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb scripts/xcheck_tb.v "${design[@]}" tb/macros/*.v "$cells" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "XCHECK FAIL: build"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; echo "XCHECK FAIL: run"; exit 1; }
tail -3 "$out/run.log"
[ "$(grep -c '^XCHECK PASS$' "$out/run.log")" = 1 ] && ! grep -q "XCHECK FAIL" "$out/run.log"
