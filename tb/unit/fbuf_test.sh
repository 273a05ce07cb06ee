#!/usr/bin/env bash
# Frame buffer unit test: lint, simulation, and a run that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/fbuf}
rtl="rtl/sla_pkg.sv rtl/clk_gate.sv rtl/rst_sync.sv rtl/fbuf_sram.sv rtl/fbuf_arb.sv rtl/fbuf_input.sv
     rtl/fbuf_queue.sv rtl/fbuf_admit.sv rtl/fbuf_store.sv rtl/fbuf_desc.sv rtl/fbuf_port.sv rtl/fbuf_top.sv"
models="tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
mkdir -p "$build"

# lint; only the package's unused constants are expected
echo "fbuf: lint"
if ! verilator --lint-only -Wall --top-module fbuf_top $rtl $models >"$build/lint.log" 2>&1; then
    if grep '^%' "$build/lint.log" | grep -v -e '^%Warning-UNUSEDPARAM: rtl/sla_pkg.sv' -e '^%Error: Exiting due to'; then
        echo "fbuf: lint FAIL"
        exit 1
    fi
fi

echo "fbuf: build"
verilator --binary --timing -j 2 -Wno-fatal --top-module fbuf_tb -Mdir "$build/sim" \
    $rtl $models tb/unit/fbuf_tb.sv >"$build/build.log" 2>&1

echo "fbuf: run"
"$build/sim/Vfbuf_tb" >"$build/run.log"
grep -m 40 '^fbuf_tb:\|^FAIL' "$build/run.log"
grep -q '^FBUF_TB PASS' "$build/run.log"

# a reference with the stream's dibit count off by one must fail the continuations
echo "fbuf: run against a broken reference (must fail)"
"$build/sim/Vfbuf_tb" +mutate >"$build/run_mutate.log"
if grep -q '^FBUF_TB PASS' "$build/run_mutate.log" || ! grep -q '^FBUF_TB FAIL' "$build/run_mutate.log"; then
    echo "fbuf: broken reference was not detected"
    exit 1
fi
grep -m 1 '^FAIL' "$build/run_mutate.log"

echo "fbuf tests: PASS"
