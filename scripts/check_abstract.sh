#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_abstract.sh: LEF and Liberty views against the routed block
# ------------------------------------------------------------------
set -uo pipefail

usage="usage: scripts/check_abstract.sh VIEWS_DIR FINAL_DIR FLOORPLAN_ODB"
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
    echo "check-abstract: FAIL $usage" >&2
    exit 1
fi
export VIEWS_DIR=$(realpath -m "$1") FINAL_DIR=$(realpath -m "$2") FLOORPLAN_DB=$(realpath -m "$3")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# One session for the abstract and one for each corner
status=0
for check in LEF SS FF; do
    start=$(date +%s)
    CHECK=$check openroad -no_init -no_splash -exit scripts/check_abstract.tcl 2>&1 \
        | awk '/^(check-abstract|Interface|ingress|egress|register|resets|scan|clocks|supply|Error|\[ERROR)/' \
        || status=1
    echo "check-abstract: $check took $(( $(date +%s) - start )) s"
done
exit $status
