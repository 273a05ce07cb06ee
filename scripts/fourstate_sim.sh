#!/usr/bin/env bash
# Four-state reset simulation of the whole design
#
#   scripts/fourstate_sim.sh            the design as it stands; must pass
#   scripts/fourstate_sim.sh --bad      a copy with a register left unreset; must fail
#   scripts/fourstate_sim.sh --selftest both, the bad copy first
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/top/fourstate
mode=${1:-}
mkdir -p "$build"

for tool in yosys iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "fourstate: $tool not found"
        exit 1
    fi
done

# the RTL file list from design.json
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models="tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# Elaborate with Yosys first: its SystemVerilog front end reads every unit, and
# Icarus then simulates the flattened RTL netlist with all four values.
run() {
    local name=$1
    shift
    local list=("$@")
    local dir=$build/$name
    mkdir -p "$dir"
    echo "fourstate: $name: elaborate ${#list[@]} files"
    timeout 900 env TMPDIR=/tmp yosys -q -l "$dir/elab.log" -p "
        read_verilog -sv -lib $models
        read_slang ${list[*]} --top cleburne_sla
        hierarchy -top cleburne_sla
        proc
        flatten
        simplemap t:\$bwmux
        opt_clean
        write_verilog -noattr $dir/elab.v" >/dev/null
    echo "fourstate: $name: compile"
    iverilog -g2012 -o "$dir/sim.vvp" -s fourstate_tb tests/fourstate/fourstate_tb.v "$dir/elab.v" $models \
        >"$dir/compile.log" 2>&1 || { cat "$dir/compile.log"; return 1; }
    echo "fourstate: $name: simulate"
    timeout 900 vvp -n "$dir/sim.vvp" | tee "$dir/run.log" | grep '^fourstate:'
    grep -q '^fourstate: PASS$' "$dir/run.log"
}

run_bad() {
    local dir=$build/bad/rtl
    rm -rf "$dir"
    mkdir -p "$dir"
    local list=()
    for file in "${files[@]}"; do
        cp "$file" "$dir/"
        list+=("$dir/$(basename "$file")")
    done
    sed -i -f tests/cases/fourstate_unreset.sed "$dir/ring_line.sv"
    if cmp -s "$dir/ring_line.sv" rtl/ring_line.sv; then
        echo "fourstate: bad: the edit in tests/cases/fourstate_unreset.sed matched nothing"
        return 2
    fi
    if run bad "${list[@]}"; then
        echo "fourstate: bad: the copy with an unreset register passed"
        return 2
    fi
    echo "fourstate: bad: failed as it must"
}

case "$mode" in
    "")
        run good "${files[@]}"
        ;;
    --bad)
        run_bad
        ;;
    --selftest)
        run_bad
        run good "${files[@]}"
        ;;
    *)
        echo "usage: $0 [--bad | --selftest]"
        exit 2
        ;;
esac
