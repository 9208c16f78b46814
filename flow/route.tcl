# ------------------------------------------------------------------
# route.tcl: global route, repair, decap and detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] modes.tcl]

# The router's run time follows the thread count, and so can its result,
# so the count is pinned.
set_thread_count 8

read_db $build_dir/5_2_cts.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set_wire_rc -clock -layer M5

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

set reports $build_dir/reports
file mkdir $reports
file delete $reports/route_summary.txt

# The mean arrival is measured on the estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# ---------------------------------------------------------------- global route

global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_summary groute $reports/route_summary.txt

# ---------------------------------------------------------------- repair on global routes

open_shift_paths
repair_design -slew_margin 15
close_shift_paths
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 5
open_shift_paths
unset_dont_use [get_lib_cells {HB*_ASAP7*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use [get_lib_cells {HB*_ASAP7*}]
close_shift_paths
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt

estimate_parasitics -global_routing
report_stage_summary groute_repaired $reports/route_summary.txt
check_placement -verbose
global_connect

write_db $build_dir/6_1_groute.odb

# ---------------------------------------------------------------- fill

# Decap cells carry M1 inside, so they go in before detailed routing, which
# then keeps its wires clear of them. Each gap takes decap where it fits
# and plain fill elsewhere, of its neighbours' threshold voltage.
set fill_cells {}
foreach vt {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- detailed route

detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1

# ASAP7's technology LEF has no antenna rules, so the check finds nothing,
# and it stays to show that.
check_antennas -report_file $reports/route_antennas.txt

write_db $build_dir/6_2_route.odb

# ---------------------------------------------------------------- parasitics

# Extraction drops the router's patches from the database in memory, so it
# runs only after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_2_route.spef
