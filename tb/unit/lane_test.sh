#!/usr/bin/env bash
# Lane unit tests: lint, vectors and simulation for every CIC order
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/lane
orders=${ORDERS:-"3 4 5"}
rtl_dir=${RTL_DIR:-rtl}
rtl=""
for name in sla_pkg clk_gate clk_txphase lane_ctrl lane_mult lane_fir lane_comb lane_integ lane_out lane_top; do
    rtl="$rtl $rtl_dir/$name.sv"
done
models="tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
mkdir -p "$build"
failed=0

for order in $orders; do
    # lint; only the package's unused constants are expected
    echo "lane order $order: lint"
    lint_log=$build/lint$order.log
    status=0
    verilator --lint-only -Wall -GCIC_ORDER="$order" --top-module lane_top $rtl $models >"$lint_log" 2>&1 || status=$?
    if [ "$status" -ne 0 ]; then
        if ! grep -q '^%Error: Exiting due to [0-9]* warning(s)' "$lint_log"; then
            cat "$lint_log"
            echo "lane order $order: lint did not finish"
            failed=1
        elif grep '^%' "$lint_log" | grep -v -e "^%Warning-UNUSEDPARAM: $rtl_dir/sla_pkg.sv" -e '^%Error: Exiting due to'; then
            echo "lane order $order: lint FAIL"
            failed=1
        fi
    fi

    # vectors from the specification's arithmetic
    echo "lane order $order: vectors"
    python3 tb/unit/lane_vectors.py --order "$order" --out "$build/vec$order"

    # build and run
    echo "lane order $order: build"
    verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
        -GCIC_ORDER="$order" -GVECTORS="\"$build/vec$order\"" \
        --top-module lane_tb -Mdir "$build/sim$order" $rtl $models tb/unit/lane_tb.sv >"$build/sim$order.log" 2>&1
    echo "lane order $order: run"
    "$build/sim$order/Vlane_tb" | tee "$build/run$order.log"
    if ! grep -q 'lane_tb: PASS' "$build/run$order.log"; then
        failed=1
    fi
done

# four-state run in Icarus, where an unknown value at a pin fails the comparison
if [ "${ICARUS:-0}" = 1 ]; then
    echo "lane order 4: four-state run"
    mkdir -p "$build/icarus"
    rm -f "$build/icarus/lane4.vvp" "$build/icarus/run4.log"
    if iverilog -g2012 -o "$build/icarus/lane4.vvp" -P lane_tb.CIC_ORDER=4 -P "lane_tb.VECTORS=\"$build/vec4\"" \
        -s lane_tb $rtl $models tb/unit/lane_tb.sv >"$build/icarus/build.log" 2>&1; then
        vvp -n "$build/icarus/lane4.vvp" | tee "$build/icarus/run4.log"
    else
        grep -v 'sorry: constant selects' "$build/icarus/build.log"
        echo "lane order 4: four-state build FAIL"
    fi
    if ! grep -q 'lane_tb: PASS' "$build/icarus/run4.log" 2>/dev/null; then
        failed=1
    fi
fi

if [ "$failed" -ne 0 ]; then
    echo "lane tests: FAIL"
    exit 1
fi
echo "lane tests: PASS"
