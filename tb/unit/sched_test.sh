#!/usr/bin/env bash
# Launch scheduler unit test: lint, simulation, and a run that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/sched}
rtl="rtl/sla_pkg.sv rtl/clk_gate.sv rtl/rst_sync.sv rtl/sched_bank.sv rtl/sched_top.sv"
models="tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
mkdir -p "$build"

# lint; only the package's unused constants are expected. The base registers are
# cleared synchronously through their open gate during reset, so rst_n also reaches
# a synchronous input and SYNCASYNCNET is waived.
echo "sched: lint"
if ! verilator --lint-only -Wall -Wno-SYNCASYNCNET --top-module sched_top $rtl $models >"$build/lint.log" 2>&1; then
    if grep '^%' "$build/lint.log" | grep -v -e '^%Warning-UNUSEDPARAM: rtl/sla_pkg.sv' -e '^%Error: Exiting due to'; then
        echo "sched: lint FAIL"
        exit 1
    fi
fi

echo "sched: build"
verilator --binary --timing -j 2 -Wno-fatal --top-module sched_tb -Mdir "$build/sim" \
    $rtl $models tb/unit/sched_tb.sv >"$build/build.log" 2>&1

echo "sched: run"
"$build/sim/Vsched_tb" >"$build/run.log"
grep -m 40 '^sched_tb:\|^FAIL' "$build/run.log"
grep -q '^SCHED_TB PASS' "$build/run.log"

# a reference that saturates running positions, as before the wrap, must fail
echo "sched: run against a saturating reference (must fail)"
"$build/sim/Vsched_tb" +mutate >"$build/run_mutate.log"
if grep -q '^SCHED_TB PASS' "$build/run_mutate.log" || ! grep -q '^SCHED_TB FAIL' "$build/run_mutate.log"; then
    echo "sched: saturating reference was not detected"
    exit 1
fi
grep -m 1 '^FAIL' "$build/run_mutate.log"

echo "sched tests: PASS"
