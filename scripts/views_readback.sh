#!/bin/bash
# Hand-off view read-back

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
export VIEWS_DIR=${VIEWS_DIR:-$root/build/flow/views}
out=${1:-$root/build/readback}
mkdir -p "$out"

# Time the flat block and its model at each corner, one session at a time
status=0
for corner in ss_100C_1v60 ff_n40C_1v95; do
    for view in flat model; do
        echo "views_readback: $view at $corner"
        rm -f "$out/${view}_$corner.tsv"
        VIEW=$view CORNER=$corner OUT=$out/${view}_$corner.tsv \
            openroad -no_init -no_splash -exit -threads 2 -log "$out/${view}_$corner.log" \
            "$root/scripts/views_readback.tcl" > /dev/null || status=1
        test -s "$out/${view}_$corner.tsv" || { echo "views_readback: FAIL: no figures from $view at $corner"; status=1; }
    done
done
[ $status -eq 0 ] || exit 1

# Compare the worst figure of each group, and each port's difference
python3 "$root/scripts/views_readback_table.py" "$out"
