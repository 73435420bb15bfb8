#!/bin/bash
# testbench runs of the staging buffer, the walk rate and the paced rate on copies of the RTL with another STAGE_DEPTH
# usage: scripts/bench_depth.sh [depth...]   (default: 16 24)
# output in BENCH_DEPTH_OUT (default: build/bench_depth); BENCH_DEPTH_TESTS and
# BENCH_DEPTH_SEEDS replace the test list and the seed (1)
set -euo pipefail
cd "$(dirname "$0")/.."
out=${BENCH_DEPTH_OUT:-build/bench_depth}
depths=("$@")
[ ${#depths[@]} -gt 0 ] || depths=(16 24)
read -r -a tests <<< "${BENCH_DEPTH_TESTS:-walk_rate backpressure disable_offers paced_one_queue walk_inserts late_due}"
read -r -a seeds <<< "${BENCH_DEPTH_SEEDS:-1}"

command -v verilator >/dev/null || { echo "BENCH_DEPTH FAIL: verilator not found"; exit 1; }
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mkdir -p "$out"

# the clock gate cell as a latch, since the kit's model is built of primitives
cat > "$out/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_latch;
  always_latch
    if (!CLK)
      open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
EOF

failed=0
for depth in "${depths[@]}"; do
    dir="$out/depth_$depth"
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    copies=()
    for f in "${rtl[@]}"; do
        cp "$f" "$dir/rtl/"
        copies+=("$dir/rtl/$(basename "$f")")
    done
    sed -i -E "s/^(\s*parameter\s+STAGE_DEPTH\s*=\s*)[0-9]+/\1$depth/" "$dir/rtl/edt_wheel.v"
    if ! grep -Eq "^\s*parameter\s+STAGE_DEPTH\s*=\s*$depth\b" "$dir/rtl/edt_wheel.v"; then
        echo "BENCH_DEPTH FAIL: STAGE_DEPTH of the top not set to $depth"
        exit 1
    fi

    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
            --Mdir "$dir/obj" -o bench --top-module edt_wheel_tb -Itb -Imodel \
            "$out/icg.sv" tb/macros/*.v "${copies[@]}" "${bench[@]}" > "$dir/build.log" 2>&1; then
        tail -20 "$dir/build.log"
        echo "BENCH_DEPTH FAIL: build at STAGE_DEPTH $depth"
        exit 1
    fi

    for t in "${tests[@]}"; do
        for seed in "${seeds[@]}"; do
            log="$dir/${t}_$seed.log"
            timeout 300 "$dir/obj/bench" "+verilator+seed+$seed" "+seed=$seed" "+test=$t" "+stage_depth=$depth" +period_ns=1.241 > "$log" 2>&1 || true
            # the simulator's own report follows the bench's last line
            last=$(grep -v '^- \|^$' "$log" | tail -1)
            if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
                echo "PASS  STAGE_DEPTH $depth  test=$t seed=$seed"
            else
                echo "FAIL  STAGE_DEPTH $depth  test=$t seed=$seed: $(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
                failed=$((failed + 1))
            fi
        done
    done
done

if [ $failed -gt 0 ]; then
    echo "BENCH_DEPTH FAIL: $failed runs failed"
    exit 1
fi
echo "BENCH_DEPTH PASS"
