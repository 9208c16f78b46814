#!/usr/bin/env bash
# ------------------------------------------------------------------
# cell_models.sh: kit cell models for netlist simulation
# ------------------------------------------------------------------
set -euo pipefail

fail() {
    echo "cell-models: FAIL $*" >&2
    exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/cell_models.sh WORK_DIR"
work=$1
mkdir -p "$work"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$stdcell"/asap7sc7p5t_*_RVT_*.v)
[ -f "${models[0]}" ] || fail "cell models $stdcell/asap7sc7p5t_*_RVT_*.v are missing"
[ -f "$stdcell/empty.v" ] || fail "$stdcell/empty.v is missing"

# The kit ships RVT models only. LVT and SLVT cells differ in name alone,
# so their models are the RVT ones renamed.
#
# The models have no delays, so a register behind one more clock buffer
# than its neighbour takes the neighbour's new value in the same edge.
# Flip-flop outputs get 10 ps, more than any clock path has here.
for file in "${models[@]}"; do
    for flavour in R L SL; do
        copy=$work/$(basename "$file" .v)_$flavour.v
        {
            echo '`timescale 1ns/1ps'
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
                -e 's/^\(\s*\)buf (\(QN\?, int_fwire_IQN\?\));/\1buf #0.010 (\2);/' \
                "$file"
        } > "$copy"
        echo "$copy"
    done
done
echo "$stdcell/empty.v"
