#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_flow.sh: flow checks on the globally placed design
# ------------------------------------------------------------------
set -uo pipefail

build=$1
log=$build/logs/check_flow.log
mkdir -p "$build/logs"

PLACED=$build/4_1_global.odb openroad -no_init -no_splash -exit scripts/check_flow.tcl > "$log" 2>&1
status=$?
grep '^check-flow:' "$log"

# The placement log is that of the run that wrote the database, a global
# placement alone or the whole stage.
placement=$build/logs/4_1_global.log
if [ ! -s "$placement" ] || [ "$build/logs/4_place.log" -nt "$placement" ]; then
    placement=$build/logs/4_place.log
fi

# A constraint that names an object the design lacks only warns in OpenSTA.
unmatched=$(grep -hE 'WARNING STA-[0-9]+\].*(not found|no valid objects)' "$log" "$placement" 2>/dev/null | sort -u)
if [ -n "$unmatched" ]; then
    echo "check-flow: FAIL constraints that match nothing:"
    echo "$unmatched"
    status=1
fi

if [ ! -s "$placement" ] || grep -q '^\[ERROR' "$placement"; then
    echo "check-flow: FAIL placement did not complete cleanly ($placement)"
    status=1
fi
exit $status
