#!/usr/bin/env bash
# Ring node unit test: lint, then the crossing with both synchronizer models
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/top/ring
rtl="rtl/sla_pkg.sv rtl/clk_gate.sv rtl/rst_sync.sv rtl/ring_line.sv rtl/ring_port.sv rtl/ring_node.sv"
models="tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$build"
failed=0

# lint; only the package's unused constants are expected
echo "ring: lint"
if ! verilator --lint-only -Wall --top-module ring_node $rtl rtl/clk_sync.sv $models >"$build/lint.log" 2>&1; then
    if grep '^%' "$build/lint.log" | grep -v -e '^%Warning-UNUSEDPARAM: rtl/sla_pkg.sv' -e '^%Error: Exiting due to'; then
        echo "ring: lint FAIL"
        failed=1
    fi
fi

# The random model takes each changed input one edge late at random.
for sync in clk_sync clk_sync_random; do
    source=rtl/clk_sync.sv
    if [ "$sync" = clk_sync_random ]; then
        source=tb/unit/ring_sync_random.sv
    fi
    echo "ring: build with $sync"
    verilator --binary --timing -j 2 -Wno-fatal --top-module ring_tb -Mdir "$build/sim_$sync" \
        $rtl "$source" $models tb/unit/ring_tb.sv >"$build/build_$sync.log" 2>&1
    for seed in $seeds; do
        "$build/sim_$sync/Vring_tb" +seed="$seed" >"$build/run_${sync}_$seed.log"
        grep '^ring_tb: [0-9]' "$build/run_${sync}_$seed.log" | sed "s/^/$sync seed $seed: /"
        if ! grep -q '^ring_tb: PASS' "$build/run_${sync}_$seed.log"; then
            grep '^ring_tb: ' "$build/run_${sync}_$seed.log" | tail -n 5
            failed=1
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "ring tests: FAIL"
    exit 1
fi
echo "ring tests: PASS"
