#!/usr/bin/env bash
# ------------------------------------------------------------------
# xcheck.sh: four-state reset simulation of the RTL or a netlist
# ------------------------------------------------------------------
set -euo pipefail

usage="usage: scripts/xcheck.sh [--rtl DIR | NETLIST]"
cd "$(dirname "$0")/.."

fail() {
    echo "xcheck: FAIL $*" >&2
    exit 1
}

rtl_dir=rtl
netlist=
case "${1:-}" in
    "")    ;;
    --rtl) [ $# -eq 2 ] || fail "$usage"; rtl_dir=$2 ;;
    -*)    fail "$usage" ;;
    *)     [ $# -eq 1 ] || fail "$usage"; netlist=$1 ;;
esac

for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
sequential=$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sram=tb/models/fakeram_256x128.v
bench=tb/ofd_xcheck_tb.v

# ---------------------------------------------------------------- sources

if [ -z "$netlist" ]; then
    work=build/checks/xcheck/rtl
    plusargs=()
    mkdir -p $work
    [ -d "$rtl_dir" ] || fail "$rtl_dir is not a folder"
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $work/files.txt \
        || fail "design.json has no list of files"
    sources=()
    while read -r file; do
        sources+=("$rtl_dir/$(basename "$file")")
    done < $work/files.txt
    # The root clock gate is a kit cell in the RTL, modelled by the kit's latch.
    sources+=("$sequential")
else
    work=build/checks/xcheck/netlist
    plusargs=(+stitched)
    mkdir -p $work
    sources=("$netlist")

    models=$(scripts/cell_models.sh $work/cells) || fail "the cell models could not be prepared"
    while read -r file; do
        sources+=("$file")
    done <<< "$models"
fi
sources+=("$sram" "$bench")

for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

# ---------------------------------------------------------------- simulation

# The kit's models warn about ifnone on edge paths, which only drops delays.
if ! timeout 900 iverilog -g2005 -s ofd_xcheck_tb -o $work/xcheck.vvp "${sources[@]}" > $work/compile.log 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' $work/compile.log | tail -20 >&2
    fail "iverilog could not build the simulation (log $work/compile.log)"
fi

status=0
timeout 900 vvp -n $work/xcheck.vvp "${plusargs[@]}" > $work/sim.log 2>&1 || status=$?
[ $status -eq 124 ] && fail "simulation timed out (log $work/sim.log)"
[ $status -eq 0 ] || fail "vvp stopped with status $status (log $work/sim.log)"

# ---------------------------------------------------------------- verdict

cat $work/sim.log
if grep -qv '^xcheck: ' $work/sim.log; then
    fail "unrecognised simulator output in $work/sim.log"
fi
if grep -q '^xcheck: FAIL' $work/sim.log; then
    exit 1
fi
grep -q '^xcheck: pass' $work/sim.log || fail "no verdict in $work/sim.log"
