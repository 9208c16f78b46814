# ------------------------------------------------------------------
# eco.tcl: repair of the routed layout on extracted parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] hold_classes.tcl]
set_thread_count 8

read_db $build_dir/6_2_route.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
file delete $reports/eco_summary.txt $build_dir/6_3_eco_open.odb

eco_read_parasitics $build_dir/6_2_route.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
eco_read_parasitics $build_dir/6_2_route.spef
report_stage_summary eco_before $reports/eco_summary.txt
write_hold_classes $reports/hold_classes_route.txt

# ---------------------------------------------------------------- violations

# A register that the tree builder hung on an upper net, far from its
# driver, can see a slow edge. The limit is the specification's 60 ps,
# held here at SS.
set clock_slew_limit 60
set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        lappend slow_clock_pins $pin
    }
}

# The metal-only ECO on this base can add load but cannot repair setup,
# and its floor is +20.5 ps at SS. Each round therefore repairs to 22 ps on
# extracted parasitics, so that at least 21 ps remain after the round's own
# reroute. Hold and the electrical limits count the shift paths too.
set setup_margin 22
set violations [llength $slow_clock_pins]
foreach corner {SS FF} {
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] < $setup_margin} {
        incr violations
    }
}
open_shift_paths
foreach corner {SS FF} {
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] < 0} {
        incr violations
    }
}
incr violations [sta::max_slew_violation_count]
incr violations [sta::max_capacitance_violation_count]
incr violations [sta::max_fanout_violation_count]
close_shift_paths

if {$violations == 0} {
    puts "eco: nothing to repair"
    file copy -force $build_dir/6_2_route.odb $build_dir/6_3_eco.odb
    exit
}

# ---------------------------------------------------------------- repair

eco_open

# Each slow clock pin gets a buffer of its own beside it.
set index 0
foreach pin $slow_clock_pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin -buffer_name clock_pin_buffer_$index \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]]
    incr index
}

open_shift_paths
repair_design -slew_margin 15
close_shift_paths
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
open_shift_paths
unset_dont_use [get_lib_cells {HB*_ASAP7*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells {HB*_ASAP7*}]
close_shift_paths

eco_reroute $reports eco $build_dir/6_3_eco_open.odb
