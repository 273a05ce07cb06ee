#!/usr/bin/env bash
# Time base unit test: lint, model vectors and simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/top/tbase
rtl="rtl/sla_pkg.sv rtl/clk_gate.sv rtl/clk_sync.sv rtl/tbase_add.sv rtl/tbase_pps.sv rtl/tbase_tick.sv rtl/tbase_top.sv"
models="tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
mkdir -p "$build"
failed=0

# lint; only the package's unused constants are expected
echo "tbase: lint"
if ! verilator --lint-only -Wall --top-module tbase_top $rtl $models >"$build/lint.log" 2>&1; then
    if grep '^%' "$build/lint.log" | grep -v -e '^%Warning-UNUSEDPARAM: rtl/sla_pkg.sv' -e '^%Error: Exiting due to'; then
        echo "tbase: lint FAIL"
        failed=1
    fi
fi

# events and expected values from the reference model
echo "tbase: vectors"
python3 tb/unit/tbase_vectors.py gen "$build"

echo "tbase: build"
verilator --binary --timing -j 2 -Wno-fatal --top-module tbase_tb -Mdir "$build/sim" \
    $rtl $models tb/unit/tbase_tb.sv >"$build/build.log" 2>&1

for name in main race; do
    echo "tbase: run $name"
    "$build/sim/Vtbase_tb" +events="$build/${name}_events.txt" +verilator+rand+reset+2 >"$build/run_$name.log"
    grep '^tbase_tb:' "$build/run_$name.log"
    if ! grep -q 'tbase_tb: done' "$build/run_$name.log"; then
        failed=1
    fi
    if ! python3 tb/unit/tbase_vectors.py check "$build" "$build/run_$name.log" --name "$name"; then
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "tbase tests: FAIL"
    exit 1
fi
echo "tbase tests: PASS"
