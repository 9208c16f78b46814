# ------------------------------------------------------------------
# eco.tcl: repair of the routed layout on extracted parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] modes.tcl]
set_thread_count 8

read_db $build_dir/6_2_route.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
file delete $reports/eco_summary.txt

# The kit has one set of extraction rules, so both corners read the
# parasitics that the route stage extracted. They are read again after the
# SDC, since the timer keeps each net's reduced model from before a later
# set_load.
proc read_parasitics {} {
    global build_dir
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/6_2_route.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
read_parasitics
report_stage_summary eco_before $reports/eco_summary.txt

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

# Hold and the electrical limits count the shift paths too.
set violations [llength $slow_clock_pins]
foreach corner {SS FF} {
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] < 0} {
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

# Decap and fill went in before detailed routing, and remove_fillers takes
# them out. Each is put back afterwards where no new or moved cell has
# taken its place, and the router keeps clear of it as before.
set spacers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend spacers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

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
repair_timing -setup -repair_tns 100 -max_passes 5
open_shift_paths
unset_dont_use [get_lib_cells {HB*_ASAP7*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells {HB*_ASAP7*}]
close_shift_paths

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every net on a changed cell are rerouted.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set boxes [lmap inst $changed { $inst getBBox }]
set restored 0
foreach spacer $spacers {
    lassign $spacer name master x y orient
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $boxes {
        if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
global_connect
check_placement -verbose
puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets rerouted, $restored of [llength $spacers] fill cells kept"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

write_db $build_dir/6_3_eco.odb
