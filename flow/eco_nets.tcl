# ------------------------------------------------------------------
# eco_nets.tcl: ECO round on an extracted routed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set_thread_count 8

# The round reads stage ECO_IN with its extracted SPEF and writes ECO_OUT.
set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $build_dir/$eco_in.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
file delete $reports/${eco_out}_summary.txt $build_dir/${eco_out}_open.odb

eco_read_parasitics $build_dir/$eco_in.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
eco_read_parasitics $build_dir/$eco_in.spef
report_stage_summary ${eco_out}_before $reports/${eco_out}_summary.txt

# ---------------------------------------------------------------- slow nets

# The bank write registers sit in the channels between the SRAMs, and a
# net into a channel can run two or three times its span. Its far loads
# then see a slew over the kit's 320 ps that the wire estimates of the
# earlier repairs did not show. Every net with a load over 280 ps gets a
# buffer for those loads halfway between the driver and their centre.
set slew_target 280
set slow_loads {}
open_shift_paths
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] > $slew_target} {
        dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
close_shift_paths

# A point on an SRAM or its edge moves to the nearest of the macro's free edges,
# the channel beside its pins or its top. The gaps between bank pairs are
# too narrow for a cell, so a point that lands there is not taken.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc blocked {x y margin} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

proc free_point {x y} {
    global macro_boxes dbu
    set clearance [expr {3 * $dbu}]
    set margin    [expr {2 * $dbu}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            set moves {}
            foreach {distance move_x move_y} [list \
                [expr {abs($x - $x0)}] [expr {$x0 - $clearance}] $y \
                [expr {abs($x1 - $x)}] [expr {$x1 + $clearance}] $y \
                [expr {abs($y1 - $y)}] $x [expr {$y1 + $clearance}]] {
                if {![blocked $move_x $move_y $margin]} {
                    lappend moves [list $distance $move_x $move_y]
                }
            }
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
            break
        }
    }
    return [list $x $y]
}

proc pin_location {pin} {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

eco_open

set index 0
dict for {net_name loads} $slow_loads {
    set net     [get_nets $net_name]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "eco_nets: $net_name has no single driving pin, left as it is"
        continue
    }
    lassign [pin_location [lindex $drivers 0]] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $loads {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    lassign [free_point [expr {($driver_x + $sum_x / $count) / 2}] [expr {($driver_y + $sum_y / $count) / 2}]] x y

    # Clock nets take the tree's own buffer.
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        set cell BUFx12f_ASAP7_75t_SL
    } else {
        set cell BUFx6f_ASAP7_75t_R
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name slew_buffer_$index \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "eco_nets: $net_name, $count loads, $cell at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    incr index
}

# ---------------------------------------------------------------- hold and setup

# The same 22 ps as the first round (flow/eco.tcl).
set setup_margin 22
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
open_shift_paths
unset_dont_use [get_lib_cells {HB*_ASAP7*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set_dont_use [get_lib_cells {HB*_ASAP7*}]
close_shift_paths

# ---------------------------------------------------------------- reroute

eco_reroute $reports $eco_out $build_dir/${eco_out}_open.odb
