#!/usr/bin/env bash
# ------------------------------------------------------------------
# idle_power.sh: throughput-run activity and idle power ratio
# ------------------------------------------------------------------
set -euo pipefail

usage="usage: scripts/idle_power.sh [--no-spef] [NETLIST [SPEF]]"
cd "$(dirname "$0")/.."

fail() {
    echo "idle-power: FAIL $*" >&2
    exit 1
}

no_spef=0
if [ "${1:-}" = "--no-spef" ]; then
    no_spef=1
    shift
fi
case "${1:-}" in
    -*) fail "$usage" ;;
esac
[ $# -le 2 ] || fail "$usage"
netlist=${1:-build/ofd/final/ofd.v}
spef=${2:-build/ofd/final/ofd.spef}
[ $no_spef -eq 1 ] && spef=

for tool in verilator yosys openroad timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NUM_CORES=${NUM_CORES:-4}
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
work=build/checks/idle_power
mkdir -p $work

[ -f "$netlist" ] || fail "$netlist is missing"
for file in tb/ofd_tb.sv tb/models/fakeram_256x128.v; do
    [ -f $file ] || fail "$file is missing"
done

# ---------------------------------------------------------------- cell models

# Standard cells from their typical Liberty functions. Yosys leaves out the
# clock gates, whose function is a state table, so they get a latch model.
libraries=()
for flavour in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        found=$(ls $liberty_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -1)
        [ -n "$found" ] || fail "no typical Liberty for $group $flavour in $liberty_dir"
        libraries+=("$found")
    done
done
yosys_script=""
for library in "${libraries[@]}"; do
    yosys_script+="read_liberty -ignore_miss_func $library; "
done
timeout 600 yosys -q -p "${yosys_script} write_verilog -noattr $work/cells.v" > $work/cells.log 2>&1 \
    || fail "yosys could not write cell models from Liberty (log $work/cells.log)"

masters=$(grep -oE '^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\b' "$netlist" | tr -d ' ' | sort -u)
[ -n "$masters" ] || fail "$netlist instantiates no ASAP7 cell"
modelled=$(grep -oE '^module [A-Za-z0-9_]+' $work/cells.v | cut -d' ' -f2 | sort -u)
: > $work/gates.v
for master in $(comm -23 <(echo "$masters") <(echo "$modelled")); do
    case $master in
        ICG*)
            cat >> $work/gates.v <<EOF
module $master (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable_latch;
    always_latch if (!CLK) enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
EOF
            ;;
        TAPCELL* | FILLER* | DECAP*)
            echo "module $master; endmodule" >> $work/gates.v
            ;;
        *)
            fail "$netlist uses $master, which has no model"
            ;;
    esac
done

# ---------------------------------------------------------------- simulation

# The bench writes no files, so a top of our own opens the activity file at
# the start of a window and ends the run at its end.
cat > $work/ofd_power_top.sv <<'EOF'
`timescale 1ns/1ps
module ofd_power_top;
    ofd_tb bench ();
    real   from_ns;
    real   to_ns;
    string file;
    initial begin
        if ($value$plusargs("saif=%s", file)) begin
            if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
                $fatal(1, "idle-power: +saif needs +from_ns and +to_ns");
            end
            #(from_ns);
            $dumpfile(file);
            $dumpvars(0, bench.dut);
            #(to_ns - from_ns);
            $display("idle-power: window %0.0f to %0.0f ns recorded", from_ns, to_ns);
            $finish;
        end
    end
endmodule
EOF

# Yosys names most cells and nets with a leading underscore, which
# Verilator leaves out of its traces unless asked. With the cells inlined,
# Verilator 5.046 traced cell pins with other nets' activity, so every cell
# stays a module of its own, at about a hundredth of the speed.
if ! timeout 3600 verilator --binary --timing --trace-saif --trace-underscore -fno-inline -Wno-fatal -Wno-lint -Wno-style \
        -j $NUM_CORES --build-jobs $NUM_CORES --top-module ofd_power_top \
        --Mdir $work/obj_dir -o ofd_power \
        $work/ofd_power_top.sv tb/ofd_tb.sv tb/models/fakeram_256x128.v "$netlist" \
        $work/cells.v $work/gates.v > $work/build.log 2>&1; then
    grep -E '%Error' $work/build.log | head -20 >&2 || true
    fail "verilator could not build the simulation (log $work/build.log)"
fi
simulation=$work/obj_dir/ofd_power

run() {
    local log=$1
    shift
    local status=0
    timeout 3600 $simulation +test=throughput "$@" > $log 2>&1 || status=$?
    [ $status -eq 124 ] && fail "simulation timed out (log $log)"
    [ $status -eq 0 ] || fail "simulation stopped with status $status (log $log)"
    if grep -qE '^ERROR|BENCH FAIL|%Error|Assertion failed' $log; then
        grep -E '^ERROR|BENCH FAIL|%Error' $log | head -5 >&2
        fail "the throughput run fails on $netlist (log $log)"
    fi
}

figure() {
    local value
    value=$(awk -v name=$1 '$1 == "FIGURE" && $2 == name { print $3 }' $work/figures.log)
    [[ $value =~ ^[0-9]+$ ]] || fail "the throughput run printed no FIGURE $1"
    echo $value
}

# Windows from a whole run, which must pass
run $work/figures.log
grep -q '^BENCH PASS' $work/figures.log || fail "the throughput run did not pass (log $work/figures.log)"
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ $load_end -gt $load_start ] && [ $idle_end -gt $idle_start ] || fail "empty power window in $work/figures.log"

# Verilator counts the SAIF duration from time zero, while it counts toggles
# and high time from the start of the dump, so the duration is set to the
# window's length.
record() {
    local name=$1 from=$2 to=$3
    run $work/$name.log +saif=$work/$name.saif +from_ns=$from +to_ns=$to
    grep -q "^idle-power: window $from to $to ns recorded" $work/$name.log \
        || fail "the $name window did not end at $to ns (log $work/$name.log)"
    grep -q '^(TIMESCALE 1ps)$' $work/$name.saif || fail "$work/$name.saif is not in ps"
    grep -q '^(DURATION [0-9]*)$' $work/$name.saif || fail "$work/$name.saif has no duration"
    sed -i "s/^(DURATION [0-9]*)$/(DURATION $(( (to - from) * 1000 )))/" $work/$name.saif
}

# The two windows run side by side.
record load $load_start $load_end &
load_job=$!
record idle $idle_start $idle_end &
idle_job=$!
wait $load_job || fail "the load window could not be recorded"
wait $idle_job || fail "the idle window could not be recorded"

# ---------------------------------------------------------------- power

export NETLIST=$netlist SPEF=$spef NO_SPEF=$no_spef
export LOAD_SAIF=$work/load.saif IDLE_SAIF=$work/idle.saif SCOPE=ofd_power_top/bench/dut
export LOAD_WINDOW="$load_start $load_end" IDLE_WINDOW="$idle_start $idle_end"
status=0
timeout 1800 openroad -no_init -no_splash -exit scripts/idle_power.tcl > $work/power.log 2>&1 || status=$?
grep -E '^(idle-power|idle_power_mw|load_power_mw|idle_ratio_pct)' $work/power.log || true
[ $status -eq 124 ] && fail "power analysis timed out (log $work/power.log)"
if [ $status -ne 0 ]; then
    grep -q '^idle-power: FAIL' $work/power.log && exit 1
    fail "power analysis failed with status $status (log $work/power.log)"
fi
grep -q '^idle-power: pass' $work/power.log || fail "no verdict in $work/power.log"
