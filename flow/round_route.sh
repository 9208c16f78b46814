#!/bin/bash
# ------------------------------------------------------------------
# round_route.sh: detailed route of a post-route round of the base
# ------------------------------------------------------------------

# Usage: round_route.sh NAME OPEN_DB OUT_DB. The router runs on the whole
# block (flow/round_route.tcl). Exit 2 from the route session means
# DRT-1231, and the next attempt starts from the open database with the
# named cells' signal wires taken out as well; the last attempt takes out
# every signal wire and keeps the global routes.
set -u
name=$1
open_db=$2
out_db=$3
attempts=4
flow_dir=$(cd "$(dirname "$0")" && pwd)

if [ ! -f "$open_db" ]; then
    test -f "$out_db" || { echo "$name: neither $open_db nor $out_db exists" >&2; exit 1; }
    echo "$name: nothing was repaired, nothing to route"
    exit 0
fi

rm -f "$BUILD_DIR/reports/${name}_no_access.txt" "$BUILD_DIR/reports/${name}_route.txt" "$out_db"
for attempt in $(seq 1 $attempts); do
    echo "$name: route attempt $attempt of $attempts"
    if [ "$attempt" -eq "$attempts" ]; then
        export ROUND_CLEAR_ALL=1
    fi
    ROUND_NAME=$name ROUND_OPEN=$open_db ROUND_OUT=$out_db \
        openroad -no_init -no_splash -exit "$flow_dir/round_route.tcl"
    status=$?
    if [ "$status" -eq 0 ]; then
        test -f "$out_db" || { echo "$name: $out_db was not written" >&2; exit 1; }
        exit 0
    fi
    if [ "$status" -ne 2 ]; then
        exit "$status"
    fi
done
echo "$name: DRT-1231 in each of $attempts attempts" >&2
exit 1
