#!/usr/bin/env bash
# Feedback capture unit test: lint, then the crossing with both synchronizer models
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/top/fbcap
rtl="rtl/clk_gate.sv rtl/rst_sync.sv rtl/fbcap_lane.sv rtl/fbcap_port.sv rtl/fbcap_top.sv"
models="tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$build"
failed=0

# lint; only the package's unused constants are expected
echo "fbcap: lint"
if ! verilator --lint-only -Wall --top-module fbcap_top $rtl rtl/clk_sync.sv $models >"$build/lint.log" 2>&1; then
    if grep '^%' "$build/lint.log" | grep -v -e '^%Warning-UNUSEDPARAM: rtl/sla_pkg.sv' -e '^%Error: Exiting due to'; then
        echo "fbcap: lint FAIL"
        failed=1
    fi
fi

# The random model takes each changed input one edge late at random.
for sync in clk_sync clk_sync_random; do
    source=rtl/clk_sync.sv
    if [ "$sync" = clk_sync_random ]; then
        source=tb/unit/ring_sync_random.sv
    fi
    echo "fbcap: build with $sync"
    verilator --binary --timing -j 2 -Wno-fatal --top-module fbcap_tb -Mdir "$build/sim_$sync" \
        $rtl "$source" $models tb/unit/fbcap_tb.sv >"$build/build_$sync.log" 2>&1
    for seed in $seeds; do
        "$build/sim_$sync/Vfbcap_tb" +seed="$seed" >"$build/run_${sync}_$seed.log"
        grep '^fbcap_tb: [0-9]' "$build/run_${sync}_$seed.log" | sed "s/^/$sync seed $seed: /"
        if ! grep -q '^fbcap_tb: PASS' "$build/run_${sync}_$seed.log"; then
            grep '^fbcap_tb: ' "$build/run_${sync}_$seed.log" | tail -n 5
            failed=1
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "fbcap tests: FAIL"
    exit 1
fi
echo "fbcap tests: PASS"
