#!/usr/bin/env bash
# Shaping engine unit checks
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/shape}
LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
mkdir -p "$OUT"
cd "$ROOT"

RTL="rtl/sla_pkg.sv rtl/clk_gate.sv rtl/shape_fm.sv rtl/shape_mac.sv rtl/shape_sine_rom.sv rtl/shape_store.sv rtl/shape_top.sv"
MODELS="tb/models/sky130_fd_sc_hd__sdlclkp_4.v"

echo "== sine table up to date"
python3 model/gen_sine_rom.py --out "$OUT/shape_sine_rom.sv" > /dev/null
diff -q "$OUT/shape_sine_rom.sv" rtl/shape_sine_rom.sv

echo "== lint"
verilator --lint-only -Wall tb/unit/shape_lint.vlt $RTL $MODELS --top-module shape_top

# The testbench writes the stored stream index of a carrier to move it across the
# index wrap, which gives the bank a second driver, so MULTIDRIVEN is waived here.
echo "== build testbench"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-MULTIDRIVEN --top-module shape_tb \
    -Mdir "$OUT/obj" $RTL $MODELS tb/unit/shape_tb.sv > "$OUT/build.log"

# run one vector set; the testbench prints SHAPE TB PASS only when every slot matched
run() {
    local name=$1
    shift
    echo "== run $name"
    "$OUT/obj/Vshape_tb" "$@" | tee "$OUT/$name.log" | grep -v "^- "
    grep -q "^SHAPE TB PASS" "$OUT/$name.log"
}

python3 tb/unit/shape_vectors.py --seed 1 --out "$OUT/seed1"
run random_ack +slots="$OUT/seed1/shape_slots.txt" +dibits="$OUT/seed1/shape_dibits.hex" \
    +lengths="$OUT/seed1/shape_lengths.hex"
run slow_ack +slots="$OUT/seed1/shape_slots.txt" +dibits="$OUT/seed1/shape_dibits.hex" \
    +lengths="$OUT/seed1/shape_lengths.hex" +ack_delay=8

python3 tb/unit/shape_vectors.py --seed 2 --ticks 2000 --out "$OUT/seed2"
run second_seed +slots="$OUT/seed2/shape_slots.txt" +dibits="$OUT/seed2/shape_dibits.hex" \
    +lengths="$OUT/seed2/shape_lengths.hex"

# streams moved across the wrap of n_e and n_last modulo 2^24, and across 2^23
python3 tb/unit/shape_vectors.py --seed 3 --wrap --out "$OUT/wrap"
run index_wrap +slots="$OUT/wrap/shape_slots.txt" +dibits="$OUT/wrap/shape_dibits.hex" \
    +lengths="$OUT/wrap/shape_lengths.hex"

# change one expected sample; the testbench must fail on it
echo "== run bad_vector (must fail)"
python3 - "$OUT/seed1/shape_slots.txt" "$OUT/seed1/shape_slots_bad.txt" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
fields = lines[999].split()
fields[5] = f"{(int(fields[5], 16) + 1) % 65536:04x}"
lines[999] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
if "$OUT/obj/Vshape_tb" +slots="$OUT/seed1/shape_slots_bad.txt" +dibits="$OUT/seed1/shape_dibits.hex" \
        +lengths="$OUT/seed1/shape_lengths.hex" > "$OUT/bad_vector.log" 2>&1; then
    echo "bad vector was not detected"
    exit 1
fi
grep -m 1 "^ERROR" "$OUT/bad_vector.log"
grep -q "SHAPE TB FAIL" "$OUT/bad_vector.log"

echo "== build Farrow testbench"
verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module shape_farrow_tb \
    -Mdir "$OUT/farrow_obj" $RTL $MODELS tb/unit/shape_farrow_tb.sv > "$OUT/farrow_build.log"

# full-scale windows, saturated samples and fractions above one half
echo "== run farrow"
python3 tb/unit/shape_farrow_vectors.py --out "$OUT/shape_farrow.txt"
"$OUT/farrow_obj/Vshape_farrow_tb" +vectors="$OUT/shape_farrow.txt" | tee "$OUT/farrow.log" | grep -v "^- "
grep -q "^SHAPE FARROW TB PASS" "$OUT/farrow.log"

# move one expected sample by one LSB; the Farrow testbench must fail on it
echo "== run bad_farrow (must fail)"
python3 - "$OUT/shape_farrow.txt" "$OUT/shape_farrow_bad.txt" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
fields = lines[0].split()
fields[9] = f"{(int(fields[9], 16) + 1) % 65536:04x}"
lines[0] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
if "$OUT/farrow_obj/Vshape_farrow_tb" +vectors="$OUT/shape_farrow_bad.txt" > "$OUT/bad_farrow.log" 2>&1; then
    echo "bad Farrow vector was not detected"
    exit 1
fi
grep -m 1 "^ERROR" "$OUT/bad_farrow.log"
grep -q "SHAPE FARROW TB FAIL" "$OUT/bad_farrow.log"

echo "== cell count"
cat > "$OUT/count.ys" <<EOF
read_liberty -lib $LIB
read_slang $RTL --top shape_top
synth -top shape_top -flatten
dfflibmap -liberty $LIB
abc -D 12056 -liberty $LIB -dont_use sky130_fd_sc_hd__lpflow_*
opt_clean
stat -liberty $LIB
EOF
yosys -q -l "$OUT/count.log" "$OUT/count.ys" > /dev/null
awk '/Printing statistics/ { n++ } n == 2 && / cells$/ { print "shape_top cells:", $1 }' "$OUT/count.log"

echo "SHAPE CHECKS PASS"
