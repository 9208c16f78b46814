# ------------------------------------------------------------------
# clock_report.tcl: clock skew, insertion, slew and hold buffers
# ------------------------------------------------------------------

# Usage: REPORT_DB=ODB [REPORT_PARASITICS=placement|global_routing|SPEF]
# [REPORT_LOAD=corners] [REPORT_CORNERS=corners] [REPORT_NETS=nets]
# openroad -exit scripts/clock_report.tcl

set report_db $::env(REPORT_DB)
if {![file readable $report_db]} {
    error "clock_report: no database at $report_db"
}
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
if {$parasitics ni {placement global_routing} && ![file readable $parasitics]} {
    error "clock_report: parasitics must be placement, global_routing or a readable SPEF, not $parasitics"
}
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file dirname [file normalize $report_db]]
}

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl

# ---------------------------------------------------------------- design and corners

read_db $report_db
if {[info exists ::env(REPORT_LOAD)]} {
    set corners $::env(REPORT_LOAD)
}
source $flow_dir/corners.tcl

set report_corners $corners
if {[info exists ::env(REPORT_CORNERS)]} {
    set report_corners $::env(REPORT_CORNERS)
}
foreach corner $report_corners {
    if {[catch {sta::find_scene $corner} scene] || $scene in {NULL ""}} {
        error "clock_report: corner $corner is not loaded (loaded: $corners)"
    }
}
if {![llength $report_corners]} {
    error "clock_report: no corner to report"
}

read_sdc $flow_dir/../constraints/func.sdc
source $flow_dir/parasitics.tcl
set_wire_rc -clock -layer M5

proc load_parasitics {} {
    global parasitics corners
    if {$parasitics in {placement global_routing}} {
        estimate_parasitics -$parasitics
    } else {
        foreach corner $corners {
            read_spef -corner $corner $parasitics
        }
    }
}

# The SDC is read again on the built tree, so that port delays count from
# the mean arrival, as in the flow's stages.
load_parasitics
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/func.sdc
load_parasitics

puts "clock_report: $report_db, $parasitics parasitics, corners $report_corners"

# ---------------------------------------------------------------- regions

set block [ord::get_db_block]
set band_top 0
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_boxes [$inst getBBox]
        set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
    }
}
if {[llength $sram_boxes] != 8} {
    error "clock_report: [llength $sram_boxes] SRAMs found, 8 expected"
}

proc region {inst} {
    global band_top sram_boxes
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
        set x [expr {[$box xMin] - 1}]
        set y 0
    }
    if {$y >= $band_top} {
        return logic
    }
    set left 0
    foreach sram $sram_boxes {
        if {[$sram xMax] <= $x} {
            incr left
        }
    }
    return channel$left
}

# An SRAM counts with the channel its pins face.
proc sink_region {inst} {
    if {![[$inst getMaster] isBlock]} {
        return [region $inst]
    }
    set pin [[$inst findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    global sram_boxes
    set left 0
    foreach sram $sram_boxes {
        if {[$sram xMax] <= $x + 100} {
            incr left
        }
    }
    return channel$left
}

proc slew_at {pin corner} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set text [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $corner]] max 0 1]
            if {![string is double -strict $text]} {
                error "clock_report: no slew at [get_full_name $pin] at $corner ($text)"
            }
            set worst [expr {max($worst, $text)}]
        }
    }
    return $worst
}

# ---------------------------------------------------------------- arrivals

set latencies [::clock_arrival::latencies]
foreach clock {core_clk reg_clk} {
    if {![dict exists $latencies $clock]} {
        error "clock_report: no register clock pin reached by $clock"
    }
    set pins [dict get $latencies $clock]
    set srams 0
    dict for {pin times} $pins {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            incr srams
        }
    }
    foreach corner $report_corners {
        set arrivals {}
        dict for {pin times} $pins {
            if {![dict exists $times $corner]} {
                error "clock_report: [get_full_name $pin] has no $clock arrival at $corner"
            }
            lappend arrivals [list [sta::time_sta_ui [dict get $times $corner]] $pin]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set values [lmap item $arrivals { lindex $item 0 }]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lassign [lindex $arrivals 0] earliest early_pin
        lassign [lindex $arrivals end] latest late_pin
        puts [format "clock_report: %s %s sinks %d sram %d insertion mean %.1f earliest %.1f latest %.1f skew %.1f ps" \
            $clock $corner [llength $values] $srams $mean $earliest $latest [expr {$latest - $earliest}]]
        puts [format "clock_report: %s %s earliest %s, latest %s" $clock $corner \
            [get_full_name $early_pin] [get_full_name $late_pin]]

        # Arrivals by region, core_clk only
        if {$clock ne "core_clk"} {
            continue
        }
        set by_region {}
        foreach item $arrivals {
            lassign $item time pin
            dict lappend by_region [sink_region [sta::sta_to_db_inst [$pin instance]]] $time
        }
        foreach name [lsort -dictionary [dict keys $by_region]] {
            set times [dict get $by_region $name]
            puts [format "clock_report: %s %s region %-8s sinks %5d mean %.1f earliest %.1f latest %.1f ps" \
                $clock $corner $name [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
}

# ---------------------------------------------------------------- clock pin slew

# Sinks are register and SRAM clock pins, the tree also counts buffer and
# gate inputs on every clock net.
set sink_pins [sta::all_registers -clock_pins]
set tree_pins {}
foreach net [sta::find_all_clk_nets] {
    set net [get_nets [list [$net getName]]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend tree_pins $pin
    }
}
if {![llength $tree_pins]} {
    error "clock_report: no clock net found"
}
foreach corner $report_corners {
    foreach {kind pins} [list sink $sink_pins tree $tree_pins] {
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
            set slew [slew_at $pin $corner]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "clock_report: %s worst %s clock pin slew %.1f ps at %s" $corner $kind $worst $worst_pin]
    }
}

# ---------------------------------------------------------------- hold buffers

# repair_timing names its hold buffers hold<N>.
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        dict incr hold_masters [[$inst getMaster] getName]
    }
}
puts "clock_report: hold buffers $hold_count ($hold_masters)"

# ---------------------------------------------------------------- electrical checks

# Counted over every loaded corner, as the repair sees them.
puts [format "clock_report: slew violations %d capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# ---------------------------------------------------------------- channel inputs

# Data inputs of the registers in the four channels between SRAM pairs and
# every SRAM input but the clock.
set channel_pins {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne "clk" && [get_nets -quiet -of_objects $pin] ne ""} {
                lappend channel_pins $pin
            }
        }
    } elseif {[string match SDFH* [$master getName]] && [region $inst] in {channel1 channel3 channel5 channel7}} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {D SI}} {
                lappend channel_pins $pin
            }
        }
    }
}
foreach corner $report_corners {
    set slews {}
    foreach pin $channel_pins {
        lappend slews [list [slew_at $pin $corner] "[get_full_name $pin] net [get_full_name [get_nets -of_objects $pin]]"]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach item $slews {
        if {[lindex $item 0] > 320} {
            incr over
        }
    }
    puts [format "clock_report: %s channel inputs %d worst slew %.1f ps, %d over 320 ps" \
        $corner [llength $slews] [lindex $slews 0 0] $over]
    foreach item [lrange $slews 0 9] {
        lassign $item slew name
        puts [format "clock_report: %s   %-55s %6.1f ps" $corner $name $slew]
    }
}

# ---------------------------------------------------------------- named nets

if {[info exists ::env(REPORT_NETS)]} {
    foreach name $::env(REPORT_NETS) {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            puts "clock_report: net $name not in this database"
            continue
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set values {}
        foreach corner $report_corners {
            set worst 0.0
            foreach pin $loads {
                set worst [expr {max($worst, [slew_at $pin $corner])}]
            }
            lappend values $corner [format %.1f $worst]
        }
        set wire [sta::format_capacitance [$net wire_capacitance [sta::find_scene [lindex $report_corners 0]] max] 1]
        puts "clock_report: net $name loads [llength $loads] wire [string trim $wire] fF worst load slew $values"
    }
}
