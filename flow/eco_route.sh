#!/bin/bash
# ------------------------------------------------------------------
# eco_route.sh: route of an ECO round's changed nets
# ------------------------------------------------------------------

# Usage: eco_route.sh NAME OPEN_DB OUT_DB [LAYERS]. Routes the nets that
# the round opened on LAYERS (M2-M7 unless given), holding every other
# wire, and starts again with the nets of any violation released or kept,
# also of a violation that the rule check on the result finds.
set -u
name=$1
open_db=$2
out_db=$3
layers=${4:-M2-M7}
attempts=4
flow_dir=$(cd "$(dirname "$0")" && pwd)
run_tcl() {
    openroad -no_init -no_splash -exit "$flow_dir/$1"
}

if [ ! -f "$open_db" ]; then
    test -f "$out_db" || { echo "$name: neither $open_db nor $out_db exists" >&2; exit 1; }
    echo "$name: nothing was repaired, nothing to route"
    exit 0
fi

export ECO_NAME=$name ECO_OPEN=$open_db ECO_OUT=$out_db ECO_LAYERS=$layers
export ECO_HOLD_TOP=${layers#*-} ECO_WORK=$BUILD_DIR/eco_route/$name
test -f "$ECO_WORK/changed.txt" || { echo "$name: $ECO_WORK/changed.txt is missing" >&2; exit 1; }
rm -f "$ECO_WORK/release.txt" "$ECO_WORK/keep.txt" "$ECO_WORK/routed.def" "$out_db"

for attempt in $(seq 1 $attempts); do
    echo "$name: route attempt $attempt of $attempts"
    run_tcl eco_export.tcl || exit 1
    run_tcl eco_route.tcl
    status=$?
    if [ "$status" -eq 0 ]; then
        run_tcl eco_import.tcl || exit 1
        test -f "$out_db" || { echo "$name: $out_db was not written" >&2; exit 1; }
        # The router's rule check on the result, with every net regular
        run_tcl eco_check.tcl
        status=$?
        if [ "$status" -eq 0 ]; then
            exit 0
        fi
        rm -f "$out_db"
        if [ "$status" -ne 3 ]; then
            exit "$status"
        fi
        continue
    fi
    if [ "$status" -ne 3 ]; then
        exit "$status"
    fi
done
echo "$name: router violations left after $attempts attempts" >&2
exit 1
