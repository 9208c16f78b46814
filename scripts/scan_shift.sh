#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh: scan shift simulation of a stitched netlist
# ------------------------------------------------------------------
set -euo pipefail

usage="usage: scripts/scan_shift.sh NETLIST [CHAIN_FILE]"
cd "$(dirname "$0")/.."

fail() {
    echo "scan-shift: FAIL $*" >&2
    exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "$usage"
netlist=$1
chain_file=${2:-build/ofd/scan_chains.txt}

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

work=build/checks/scan_shift/run
mkdir -p $work

# ---------------------------------------------------------------- chain lengths

# Each chain is a line "chain K length N", for chains 0 to 8, followed by
# one line "flop NAME" for each of its flops, from scan_in onwards.
[ -f "$chain_file" ] || fail "$chain_file is missing"
declare -A lengths
declare -A flops
chain=""
line_number=0
while IFS= read -r line || [ -n "$line" ]; do
    line_number=$((line_number + 1))
    [ -z "${line// }" ] && continue
    if [[ $line =~ ^flop\ [^\ ]+$ ]]; then
        [ -n "$chain" ] || fail "$chain_file line $line_number lists a flop before any chain"
        flops[$chain]=$((${flops[$chain]} + 1))
        continue
    fi
    if [[ ! $line =~ ^chain\ ([0-9]+)\ length\ ([0-9]+)$ ]]; then
        fail "$chain_file line $line_number is neither 'chain K length N' nor 'flop NAME': $line"
    fi
    chain=${BASH_REMATCH[1]}
    [ "$chain" -le 8 ] || fail "$chain_file line $line_number names chain $chain, beyond 8"
    [ -z "${lengths[$chain]:-}" ] || fail "$chain_file gives chain $chain twice"
    lengths[$chain]=${BASH_REMATCH[2]}
    flops[$chain]=0
done < "$chain_file"

plusargs=()
for chain in 0 1 2 3 4 5 6 7 8; do
    [ -n "${lengths[$chain]:-}" ] || fail "$chain_file has no line for chain $chain"
    [ "${flops[$chain]}" -eq "${lengths[$chain]}" ] \
        || fail "$chain_file lists ${flops[$chain]} flops for chain $chain of length ${lengths[$chain]}"
    plusargs+=("+length$chain=${lengths[$chain]}")
done

# ---------------------------------------------------------------- sources

[ -f "$netlist" ] || fail "$netlist is missing"
sources=("$netlist")

models=$(scripts/cell_models.sh $work/cells) || fail "the cell models could not be prepared"
while read -r file; do
    sources+=("$file")
done <<< "$models"
sources+=(tb/models/fakeram_256x128.v tb/ofd_scan_tb.v)

for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

# ---------------------------------------------------------------- simulation

# The kit's models warn about ifnone on edge paths, which only drops delays.
if ! timeout 900 iverilog -g2005 -s ofd_scan_tb -o $work/scan.vvp "${sources[@]}" > $work/compile.log 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' $work/compile.log | tail -20 >&2
    fail "iverilog could not build the simulation (log $work/compile.log)"
fi

status=0
timeout 1800 vvp -n $work/scan.vvp "${plusargs[@]}" > $work/sim.log 2>&1 || status=$?
[ $status -eq 124 ] && fail "simulation timed out (log $work/sim.log)"
[ $status -eq 0 ] || fail "vvp stopped with status $status (log $work/sim.log)"

# ---------------------------------------------------------------- verdict

cat $work/sim.log
if grep -qv '^scan-shift: ' $work/sim.log; then
    fail "unrecognised simulator output in $work/sim.log"
fi
if grep -q '^scan-shift: FAIL' $work/sim.log; then
    exit 1
fi
grep -q '^scan-shift: pass' $work/sim.log || fail "no verdict in $work/sim.log"
