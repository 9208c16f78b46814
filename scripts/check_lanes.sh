#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_lanes.sh: only LANES = 4 and 8 elaborate
# ------------------------------------------------------------------
set -uo pipefail

rtl_dir=${1:-rtl}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# The SRAM and the clock gate come from their Liberty views as black boxes.
elaborate() {
    yosys -q -l "$log" -p "read_liberty -lib $liberty/fakeram_256x128.lib $liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib;
                          read_verilog $rtl_dir/*.v; hierarchy -check -top ofd -chparam LANES $1" >/dev/null 2>&1
}

status=0
for lanes in 4 8; do
    if elaborate $lanes; then
        echo "check-lanes: LANES = $lanes elaborates"
    else
        echo "check-lanes: FAIL LANES = $lanes does not elaborate" >&2
        grep -m 3 ERROR "$log" >&2
        status=1
    fi
done

if elaborate 6; then
    echo "check-lanes: FAIL LANES = 6 elaborates" >&2
    status=1
elif grep -q ofd_lanes_must_be_4_or_8 "$log"; then
    echo "check-lanes: LANES = 6 is refused"
else
    echo "check-lanes: FAIL LANES = 6 fails for another reason" >&2
    grep -m 3 ERROR "$log" >&2
    status=1
fi
exit $status
