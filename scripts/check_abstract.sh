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
for tool in openroad sta; do
    if ! command -v $tool > /dev/null; then
        echo "check-abstract: FAIL $tool is not installed" >&2
        exit 1
    fi
done
export VIEWS_DIR=$(realpath -m "$1") FINAL_DIR=$(realpath -m "$2") FLOORPLAN_DB=$(realpath -m "$3")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export WORK_DIR=$(mktemp -d)
trap 'rm -rf "$WORK_DIR"' EXIT

filter='/^(check-abstract|Interface|ingress|egress|register|resets|scan|clocks|supply|Error|\[ERROR)/'

# The abstract in one session, each corner in two: the routed block in
# OpenROAD, then the model in OpenSTA as the chip reads it
status=0
start=$(date +%s)
CHECK=LEF openroad -no_init -no_splash -exit scripts/check_abstract.tcl 2>&1 | awk "$filter" || status=1
echo "check-abstract: LEF took $(( $(date +%s) - start )) s"
for corner in SS FF; do
    start=$(date +%s)
    if CHECK=$corner SIDE=flat openroad -no_init -no_splash -exit scripts/check_abstract.tcl 2>&1 | awk "$filter"; then
        CHECK=$corner SIDE=model sta -no_splash -exit scripts/check_abstract.tcl 2>&1 | awk "$filter" || status=1
    else
        status=1
    fi
    echo "check-abstract: $corner took $(( $(date +%s) - start )) s"
done
exit $status
