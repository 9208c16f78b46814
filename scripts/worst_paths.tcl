# ------------------------------------------------------------------
# worst_paths.tcl: worst setup or hold paths by class
# ------------------------------------------------------------------

proc fail {message} {
    puts "worst-paths: FAIL $message"
    exit 1
}

foreach name {FLOW_HOME ODB SPEF CORNER CHECK} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach file [list $::env(ODB) $::env(SPEF)] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
set check $::env(CHECK)
if {$check ni {max min}} {
    fail "CHECK must be max (setup) or min (hold), not $check"
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]

# ---------------------------------------------------------------- design

# One corner a session, as sign-off loads it
set corners [list $::env(CORNER)]
set build_dir    .
set signal_layers M2-M7
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# ---------------------------------------------------------------- classes

proc is_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    [$inst getMaster] isBlock
}

proc clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set inst [get_full_name [$pin instance]]
    foreach name {CLK clk} {
        set found [get_pins -quiet "$inst/$name"]
        if {[llength $found] == 1} {
            return $found
        }
    }
    return ""
}

proc path_class {start end} {
    if {[is_macro $start]} {
        return sram_launched
    }
    if {[is_macro $end]} {
        return sram_captured
    }
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return port
    }
    return reg_to_reg
}

# ---------------------------------------------------------------- paths

# Every endpoint's worst path, in slack order. PER_CLASS=1 keeps the first
# COUNT of each class, otherwise the first COUNT of all.
set per_class [expr {[info exists ::env(PER_CLASS)] && $::env(PER_CLASS)}]
set ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    fail "no $check paths found"
}

set arrival [expr {$check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
set capture [expr {$check eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]

# Path objects do not survive a later query of pin arrivals, so each path
# is read out first.
set paths {}
set kept {}
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set class     [expr {$per_class ? [path_class $start_pin $end_pin] : "all"}]
    if {[dict exists $kept $class] && [dict get $kept $class] >= $count} {
        continue
    }
    dict incr kept $class
    set points {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        lappend points [list $pin [get_property $point arrival]]
    }
    lappend paths [list [get_property $end slack] $start_pin $end_pin [get_property $end endpoint_clock_pin] $points]
}

puts "worst-paths: corner $::env(CORNER), [expr {$check eq "max" ? "setup" : "hold"}], $count worst endpoints[expr {$per_class ? " of each class" : ""}], times in ps"
set rank 0
foreach path $paths {
    lassign $path slack start_pin end_pin capture_clock points
    incr rank
    set class         [path_class $start_pin $end_pin]
    set launch_clock  [clock_pin $start_pin]
    set launch_at  [expr {$launch_clock eq "" ? 0.0 : [get_property $launch_clock $arrival]}]
    set capture_at [expr {$capture_clock in {NULL {}} ? 0.0 : [get_property $capture_clock $capture]}]

    # Cell stages: arrival at each output less arrival at the input before it
    set stages {}
    set previous ""
    set previous_at 0.0
    set first_at [lindex $points 0 1]
    set last_at  [lindex $points end 1]
    foreach point $points {
        lassign $point pin at
        if {$previous ne "" && ![get_property $pin is_port] && ![get_property $previous is_port]
            && [$pin instance] eq [$previous instance]} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            lappend stages [list [expr {$at - $previous_at}] "[string map {\\ {}} [$inst getName]] ([[$inst getMaster] getName])"]
        }
        set previous $pin
        set previous_at $at
    }
    if {$launch_clock ne ""} {
        set inst [sta::sta_to_db_inst [$start_pin instance]]
        lappend stages [list [expr {$first_at - $launch_at}] "[string map {\\ {}} [$inst getName]] ([[$inst getMaster] getName]) clock-to-output"]
    }
    set largest {}
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
        lassign $stage delay name
        lappend largest [format "%s %.1f" $name $delay]
    }

    puts [format "path %d class %s slack %.1f" $rank $class $slack]
    puts "  start [get_full_name $start_pin]"
    puts "  end   [get_full_name $end_pin]"
    puts [format "  launch clock %.1f, capture clock %.1f, data path %.1f, %d cell stages" \
        $launch_at $capture_at [expr {$last_at - $launch_at}] [llength $stages]]
    puts "  largest stages: [join $largest {, }]"
}
puts "worst-paths: done"
