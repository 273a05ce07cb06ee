#!/bin/bash
# Correlator unit test: vectors from the model, then the testbench for each CIC order
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/corr/unit"
mkdir -p "$out"
cd "$root"

status=0
for order in ${ORDERS:-3 4 5}; do
    echo "corr unit: CIC_ORDER $order"
    python3 tb/unit/corr_vectors.py --order "$order" --out "$out/vectors_$order.hex"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        -GCIC_ORDER="$order" --top-module corr_tb -Mdir "$out/obj_$order" \
        rtl/sla_pkg.sv rtl/clk_gate.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
        rtl/corr_mul.sv rtl/corr_div.sv rtl/corr_sram.sv rtl/corr_engine.sv rtl/corr_top.sv \
        tb/unit/corr_tb.sv > "$out/build_$order.log" 2>&1 || { echo "build failed, see $out/build_$order.log"; exit 1; }
    captures=$(( $(wc -l < "$out/vectors_$order.hex") / 112 ))
    "$out/obj_$order/Vcorr_tb" +vectors="$out/vectors_$order.hex" +captures="$captures" | tee "$out/run_$order.log"
    grep -q "CORR UNIT PASS" "$out/run_$order.log" || status=1
done
exit $status
