# ------------------------------------------------------------------
# hold_classes.tcl: hold slack per endpoint class at SS and FF
# ------------------------------------------------------------------

set hold_class_names {SI D SRAM port other}

# ---------------------------------------------------------------- endpoint class

proc hold_endpoint_class {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
        return SRAM
    }
    set name [$pin port_name]
    if {[string match SDFH* [$master getName]] && $name in {D SI}} {
        return $name
    }
    return other
}

# ---------------------------------------------------------------- slacks of a session

# Writes "CLASS PIN SS_SLACK_PS FF_SLACK_PS" for every hold-checked endpoint.
# The shift paths are opened for the count, as hold repair sees them, and
# closed again afterwards. Each corner takes the worst path end of every
# endpoint from one search, which is much faster than a report per pin.
proc write_hold_classes {file} {
    if {[info procs open_shift_paths] eq "" || [info procs close_shift_paths] eq ""} {
        error "hold-classes: open_shift_paths is not defined, source flow/modes.tcl first"
    }
    foreach corner {SS FF} {
        if {[catch {sta::find_scene $corner} scene] || $scene in {NULL ""}} {
            error "hold-classes: corner $corner is not loaded"
        }
    }

    # The endpoint count is only brought up to date by a search, and with
    # the shift paths open it grows by the scan-enable pins.
    open_shift_paths
    sta::worst_slack_scene [sta::find_scene FF] min
    set count [expr {2 * [sta::endpoint_count] + 100}]
    set slacks {}
    foreach corner {SS FF} {
        set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count $count -endpoint_path_count 1]
        foreach end $ends {
            set name  [get_full_name [$end pin]]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $slacks $name $corner] || $slack < [dict get $slacks $name $corner]} {
                dict set slacks $name $corner $slack
                dict set slacks $name pin [$end pin]
            }
        }
    }
    close_shift_paths

    if {![dict size $slacks]} {
        error "hold-classes: no hold-checked endpoint found"
    }
    if {[dict size $slacks] >= $count / 2} {
        error "hold-classes: [dict size $slacks] endpoints against a count of [expr {$count / 2}], the search may be cut short"
    }
    set stream [open $file w]
    set lines 0
    dict for {name values} $slacks {
        foreach corner {SS FF} {
            if {![dict exists $values $corner]} {
                close $stream
                error "hold-classes: $name has no hold check at $corner"
            }
        }
        puts $stream [format "%-5s %s %.2f %.2f" [hold_endpoint_class [dict get $values pin]] $name \
            [dict get $values SS] [dict get $values FF]]
        incr lines
    }
    close $stream
    puts "hold-classes: $lines endpoints written to $file"
    return $lines
}

# ---------------------------------------------------------------- comparison

proc read_hold_classes {file} {
    global hold_class_names
    if {![file readable $file]} {
        error "hold-classes: no slack file at $file"
    }
    set stream [open $file]
    set slacks {}
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {![regexp {^(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} [string trim $line] -> class name ss ff]
            || $class ni $hold_class_names} {
            close $stream
            error "hold-classes: $file line $number not understood: $line"
        }
        dict set slacks $name [list $class $ss $ff]
    }
    close $stream
    if {![dict size $slacks]} {
        error "hold-classes: $file holds no endpoint"
    }
    return $slacks
}

# Gap is estimated minus extracted slack, so a positive gap is an optimistic
# estimate. The near columns keep the endpoints whose extracted FF slack is
# below the given bound, which are the ones a hold margin has to cover.
proc compare_hold_classes {estimated_file extracted_file {near 20.0}} {
    global hold_class_names
    set estimated [read_hold_classes $estimated_file]
    set extracted [read_hold_classes $extracted_file]

    set only_estimated 0
    set moved 0
    dict for {name values} $estimated {
        if {![dict exists $extracted $name]} {
            incr only_estimated
        } elseif {[lindex $values 0] ne [lindex [dict get $extracted $name] 0]} {
            incr moved
        }
    }
    set only_extracted 0
    dict for {name values} $extracted {
        if {![dict exists $estimated $name]} {
            incr only_extracted
        }
    }
    if {$moved} {
        error "hold-classes: $moved endpoints change class between the two files"
    }

    foreach class $hold_class_names {
        set rows($class) {}
    }
    dict for {name values} $extracted {
        if {[dict exists $estimated $name]} {
            lassign $values class extracted_ss extracted_ff
            lassign [dict get $estimated $name] - estimated_ss estimated_ff
            lappend rows($class) [list $estimated_ss $estimated_ff $extracted_ss $extracted_ff]
        }
    }

    puts "hold-classes: estimated $estimated_file ([dict size $estimated] endpoints, $only_estimated not in the other)"
    puts "hold-classes: extracted $extracted_file ([dict size $extracted] endpoints, $only_extracted not in the other)"
    puts "hold-classes: slacks and gaps in ps, gap = estimated - extracted, near = extracted FF below $near ps"
    puts [format "%-6s %9s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s" class endpoints \
        est_SS est_FF ext_SS ext_FF gap_SS gap_FF max_FF near near_FF nmax_FF "FF<0" "FF<5"]
    foreach class $hold_class_names {
        set count [llength $rows($class)]
        if {!$count} {
            puts [format "%-6s %9d" $class 0]
            continue
        }
        set worst [list 1e9 1e9 1e9 1e9]
        set sum_ss 0.0
        set sum_ff 0.0
        set gap_max -1e9
        set near_count 0
        set near_sum 0.0
        set near_max -1e9
        set below_zero 0
        set below_five 0
        foreach row $rows($class) {
            lassign $row estimated_ss estimated_ff extracted_ss extracted_ff
            set worst [lmap current $worst value $row { expr {min($current, $value)} }]
            set gap_ff [expr {$estimated_ff - $extracted_ff}]
            set sum_ss [expr {$sum_ss + $estimated_ss - $extracted_ss}]
            set sum_ff [expr {$sum_ff + $gap_ff}]
            set gap_max [expr {max($gap_max, $gap_ff)}]
            if {$extracted_ff < $near} {
                incr near_count
                set near_sum [expr {$near_sum + $gap_ff}]
                set near_max [expr {max($near_max, $gap_ff)}]
            }
            if {$extracted_ff < 0} {
                incr below_zero
            }
            if {$extracted_ff < 5} {
                incr below_five
            }
        }
        set near_mean [expr {$near_count ? [format %.1f [expr {$near_sum / $near_count}]] : "-"}]
        set near_max  [expr {$near_count ? [format %.1f $near_max] : "-"}]
        puts [format "%-6s %9d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7d %7s %7s %6d %6d" $class $count \
            {*}$worst [expr {$sum_ss / $count}] [expr {$sum_ff / $count}] $gap_max \
            $near_count $near_mean $near_max $below_zero $below_five]
    }
}
