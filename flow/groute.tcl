# ------------------------------------------------------------------
# groute.tcl: global route and repair on its routes
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] hold_classes.tcl]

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

# The repair judges the nets of its own new buffers on Steiner estimates,
# and the incremental route can then take such a net around the SRAMs into
# a channel at two or three times its span. Each round is therefore judged
# again on its own global routes. A miss left after three rounds stops the
# stage, since nothing later would see it before detailed routing.
proc repair_rounds {name reports} {
    for {set round 1} {1} {incr round} {
        estimate_parasitics -global_routing
        open_shift_paths
        set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        puts "groute: $name round $round starts with $misses slew and capacitance misses"
        if {$misses == 0} {
            close_shift_paths
            return
        }
        if {$round > 3} {
            report_check_types -max_slew -max_capacitance -violators -format end
            close_shift_paths
            error "groute: $misses slew and capacitance misses left after three $name rounds"
        }
        repair_design -slew_margin 15
        close_shift_paths
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $reports/route_congestion_${name}_$round.rpt
    }
}

repair_rounds design $reports

# Setup keeps the same 20 ps in hand as after the tree. The hold margin
# covers the loss from global routes to the extracted layout, at most
# 9.5 ps in run trial 1.1-b (SI; SRAM inputs 8.6 ps, D 7.7 ps, for inputs
# within 25 ps of zero).
set setup_margin 20
set hold_margin  10
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
open_shift_paths
unset_dont_use [get_lib_cells {HB*_ASAP7*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use [get_lib_cells {HB*_ASAP7*}]
close_shift_paths
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
repair_rounds timing $reports

estimate_parasitics -global_routing
report_stage_summary groute_repaired $reports/route_summary.txt
write_hold_classes $reports/hold_classes_groute.txt
check_placement -verbose
global_connect

write_db $build_dir/6_1_groute.odb
