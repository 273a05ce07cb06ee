#!/usr/bin/env bash
# Lane cell counts per CIC order, generic and mapped to sky130_fd_sc_hd
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/lane/cells
mkdir -p "$build"
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
rtl="rtl/sla_pkg.sv rtl/clk_gate.sv rtl/lane_ctrl.sv rtl/lane_mult.sv rtl/lane_fir.sv rtl/lane_comb.sv rtl/lane_integ.sv rtl/lane_out.sv rtl/lane_top.sv"

printf "%-6s %10s %10s %10s %12s\n" order generic mapped flops "area um2"
for order in ${ORDERS:-3 4 5}; do
    log=$build/order$order.log
    yosys -q -l "$log" -p "read_liberty -lib $liberty; read_slang -G CIC_ORDER=$order $rtl --top lane_top; \
        synth -top lane_top -flatten; tee -o $build/generic$order.txt stat; \
        dfflibmap -liberty $liberty; abc -liberty $liberty; opt_clean; tee -o $build/mapped$order.txt stat -liberty $liberty" >/dev/null
    generic=$(awk '$2 == "cells" {print $1; exit}' "$build/generic$order.txt")
    mapped=$(awk '$3 == "cells" {print $1; exit}' "$build/mapped$order.txt")
    flops=$(awk '$3 ~ /sky130_fd_sc_hd__df/ {n += $1} END {print n}' "$build/mapped$order.txt")
    area=$(awk '/Chip area/ {print $NF}' "$build/mapped$order.txt")
    if [ -z "$generic" ] || [ -z "$mapped" ]; then
        echo "order $order: no cell count in $log"
        exit 1
    fi
    printf "%-6s %10s %10s %10s %12.0f\n" "$order" "$generic" "$mapped" "$flops" "$area"
done
