#!/bin/bash
# ------------------------------------------------------------------
# eco_route.sh: route of an ECO round's changed nets
# ------------------------------------------------------------------

# Usage: eco_route.sh NAME OPEN_DB OUT_DB [LAYERS]. Routes the nets that
# the round opened on LAYERS (M2-M7 unless given), holding every other
# wire, and starts again while an attempt leaves a violation that the
# next can act on: a held net in a router violation is released, and a
# violation that the rule check on the result finds between a routed net
# and a held one becomes a blockage (flow/eco_check.tcl). What the last
# attempt leaves is written with the route and listed in
# reports/NAME_route.txt, and the sign-off routing check judges it.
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
report=$BUILD_DIR/reports/${name}_route.txt
mkdir -p "$BUILD_DIR/reports"
rm -f "$ECO_WORK/release.txt" "$ECO_WORK/keep.txt" "$ECO_WORK/blockages.txt" "$ECO_WORK/routed.def" \
    "$ECO_WORK/router_left.txt" "$ECO_WORK/check_summary.txt" "$out_db" "$report"

for attempt in $(seq 1 $attempts); do
    echo "$name: route attempt $attempt of $attempts"
    if [ "$attempt" -eq "$attempts" ]; then
        export ECO_LAST_ATTEMPT=1
    fi
    rm -f "$ECO_WORK/routed.def" "$ECO_WORK/router_left.txt" "$ECO_WORK/check_summary.txt"
    run_tcl eco_export.tcl || exit 1
    run_tcl eco_route.tcl
    status=$?
    if [ "$status" -eq 3 ]; then
        continue
    fi
    if [ "$status" -ne 0 ]; then
        exit "$status"
    fi
    run_tcl eco_import.tcl || exit 1
    test -f "$out_db" || { echo "$name: $out_db was not written" >&2; exit 1; }
    # The router's rule check on the result, with every net regular
    run_tcl eco_check.tcl
    status=$?
    if [ "$status" -eq 3 ] && [ "$attempt" -lt "$attempts" ]; then
        rm -f "$out_db"
        continue
    fi
    if [ "$status" -ne 0 ] && [ "$status" -ne 3 ] && [ "$status" -ne 4 ]; then
        exit "$status"
    fi
    left=$(cat "$ECO_WORK/router_left.txt")
    checked=$(cat "$ECO_WORK/check_summary.txt")
    {
        echo "$name: attempts $attempt of $attempts"
        echo "$name: router violations $left"
        echo "$checked"
    } > "$report"
    if [ "$status" -ne 0 ] || [ "$left" -ne 0 ]; then
        echo "$name: MISS: violations left after attempt $attempt, written with the route:"
        cat "$report"
    fi
    exit 0
done
echo "$name: the last attempt released nets instead of routing" >&2
exit 1
