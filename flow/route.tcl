# ------------------------------------------------------------------
# route.tcl: decap, fill and detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The router's run time follows the thread count, and so can its result,
# so the count is pinned.
set_thread_count 8

read_db $build_dir/6_1_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build_dir/reports
file mkdir $reports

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
