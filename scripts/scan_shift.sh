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

# ---------------------------------------------------------------- chain members

# A spare flop (name spare_*) whose clock pin comes from no clock port,
# through buffers and clock gates, is unused and stays off the chains.
# Every other scan flop of the netlist must be listed, and every listed
# flop must be one of them.
[ -f "$netlist" ] || fail "$netlist is missing"
members=$(awk '
    function clock_port(net,    hops) {
        for (hops = 0; hops < 1000; hops++) {
            if (net == "core_clk" || net == "reg_clk") return net
            if (!(net in driver)) return ""
            net = driver[net]
        }
        return ""
    }
    function report(text) {
        problems = problems (problems == "" ? "" : "; ") text
    }
    function clean(name) {
        sub(/^[ \t]+/, "", name)
        sub(/[ \t]+$/, "", name)
        sub(/^\\/, "", name)
        return name
    }
    FNR == NR {
        if ($1 == "flop") {
            name = $2
            gsub(/\\/, "", name)
            listed[name] = 1
        }
        next
    }
    {
        sub(/\/\/.*/, "")
        statement = statement " " $0
        if (index($0, ";") == 0) next
        text = statement
        statement = ""
        sub(/^[ \t]+/, "", text)
        split(text, words, /[ \t]+/)
        master = words[1]
        if (master !~ /^(SDFH|BUF|INV|HB|ICG)/) next
        instance = clean(substr(text, length(master) + 1, index(text, "(") - length(master) - 1))
        delete pins
        while (match(text, /\.[A-Za-z0-9_]+\(/)) {
            pin = substr(text, RSTART + 1, RLENGTH - 2)
            text = substr(text, RSTART + RLENGTH)
            pins[pin] = clean(substr(text, 1, index(text, ")") - 1))
        }
        if (master ~ /^SDFH/) {
            flops[instance] = ("CLK" in pins) ? pins["CLK"] : ""
        } else if (master ~ /^ICG/) {
            if ("GCLK" in pins && "CLK" in pins) driver[pins["GCLK"]] = pins["CLK"]
        } else if ("Y" in pins && "A" in pins) {
            driver[pins["Y"]] = pins["A"]
        }
    }
    END {
        for (name in flops) {
            total++
            if (name ~ /^spare_/ && clock_port(flops[name]) == "") {
                unused[name] = 1
                spares++
            } else if (!(name in listed)) {
                if (missing++ < 3) shown = shown " " name
            }
        }
        for (name in listed) {
            if (name in unused) {
                if (spares_listed++ < 3) shown_spares = shown_spares " " name
            } else if (!(name in flops)) {
                if (unknown++ < 3) shown_unknown = shown_unknown " " name
            }
        }
        if (missing) report(missing " scan flops are on no chain (" substr(shown, 2) ")")
        if (spares_listed) report(spares_listed " listed flops are unused spares (" substr(shown_spares, 2) ")")
        if (unknown) report(unknown " listed flops are no scan flops of the netlist (" substr(shown_unknown, 2) ")")
        printf "%d %d %s\n", total, spares, problems
    }
' "$chain_file" "$netlist") || fail "$netlist could not be read"
read -r total spares problems <<< "$members"
[ "${total:-0}" -gt 0 ] || fail "$netlist holds no SDFH scan flop"
echo "scan-shift: $spares of $total scan flops are unused spares, left out of the chains"
[ -z "$problems" ] || fail "$problems"

# ---------------------------------------------------------------- sources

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
