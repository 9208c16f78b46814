# ------------------------------------------------------------------
# model_ocv.tcl: sign-off derates in the block's timing models
# ------------------------------------------------------------------

# write_timing_model drops every derate and keeps one clock-to-output arc,
# the latest. Each check and clock-to-output value of its model is therefore
# measured again on the block with the sign-off derates and written over the
# nominal one: the late model takes the latest clock-to-output, the early
# model the earliest. Expects the session of views.tcl after the model is
# written, with the corner's SPEF and the clocks loaded.

# ---------------------------------------------------------------- nominal model

proc read_model_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

# pin -> {direction capacitance related}, from the model's pin groups
proc model_pins {lines} {
    set pins [dict create]
    set pin ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            dict set pins $pin [dict create direction "" capacitance 0.0 related ""]
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;} $line -> capacitance]} {
            dict set pins $pin capacitance $capacitance
        } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
            dict set pins $pin related $related
        }
    }
    return $pins
}

proc model_load_index {lines} {
    foreach line $lines {
        if {[regexp {^\s*index_1\("([^"]+)"\)\s*;} $line -> values]} {
            return [lmap value [split $values ,] {string trim $value}]
        }
    }
    error "the model has no load index"
}

proc interpolate {index values x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# ---------------------------------------------------------------- measure

# Setup and hold at an input, from an ideal edge at the clock port: data
# arrival less capture clock latency plus the check, the worst over its
# capturing registers.
proc input_checks {port} {
    set figures [dict create]
    foreach edge {rise fall} {
        foreach {figure side} {setup max hold min} {
            set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] 0]
            if {$path eq "" || ![$path is_check]} {
                continue
            }
            set arrival [expr {[$path data_arrival_time] * 1e12}]
            set latency [expr {[$path target_clk_delay] * 1e12}]
            set margin  [expr {[$path margin] * 1e12}]
            dict set figures $figure $edge [expr {$figure eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        }
    }
    return $figures
}

# Clock to output at each external load of the model's index. The model's
# index counts the output pin capacitance too, which is the wire inside the
# block, so the external loads are the index itself, shifted up by it later.
# The SPEF is read again after each change of load, because the timer keeps
# the reduced parasitics of the first load and the arrivals stay put.
proc output_arrivals {outputs loads spef} {
    set arrivals [dict create]
    foreach load $loads {
        set_load $load [get_ports $outputs]
        read_spef $spef
        foreach port $outputs {
            foreach edge {rise fall} {
                foreach {side kind} {max late min early} {
                    set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side] 0]
                    if {$path ne ""} {
                        dict lappend arrivals $port,$kind,$edge [expr {[$path data_arrival_time] * 1e12}]
                    }
                }
            }
        }
    }
    return $arrivals
}

# ---------------------------------------------------------------- write

proc format_values {values} {
    return [join [lmap value $values {format %.5f $value}] ,]
}

# The nominal model with every check and clock-to-output value replaced.
# kind is late or early.
proc write_model {lines path library kind pins checks arrivals loads} {
    set channel [open $path w]
    set pin ""
    set type ""
    set table ""
    set buffer {}
    foreach line $lines {
        if {[regexp {^(\s*)library\s*\(\s*\w+\s*\)\s*\{} $line -> indent]} {
            puts $channel "${indent}library ($library) \{"
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
            set buffer [list $line]
            continue
        }
        if {$table eq ""} {
            puts $channel $line
            continue
        }
        lappend buffer $line
        if {![regexp {^\s*\}\s*$} $line]} {
            continue
        }

        # A whole table is read: index, values and the closing brace
        set index {}
        set values {}
        foreach entry $buffer {
            if {[regexp {^(\s*)index_1\("([^"]+)"\)} $entry -> indent numbers]} {
                set index [lmap value [split $numbers ,] {string trim $value}]
            } elseif {[regexp {^(\s*)values\("([^"]+)"\)} $entry -> indent numbers]} {
                set values [lmap value [split $numbers ,] {string trim $value}]
            }
        }
        set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
        set shifted [lmap load $loads {expr {$load + [dict get $pins $pin capacitance]}}]
        switch -glob -- $type,$table {
            setup_rising,*_constraint {
                set values [list [dict get $checks $pin setup $edge]]
            }
            hold_rising,*_constraint {
                set values [list [dict get $checks $pin hold $edge]]
            }
            rising_edge,cell_* {
                set values [dict get $arrivals $pin,$kind,$edge]
                if {[llength $values] != [llength $loads]} {
                    error "pin $pin: [llength $values] $kind $edge arrivals for [llength $loads] loads"
                }
                set index $shifted
            }
            rising_edge,*_transition {
                set values [lmap load $shifted {interpolate $index $values $load}]
                set index $shifted
            }
            *_clock_tree_path,* {
            }
            default {
                error "pin $pin: table $table of a $type arc has no measured value"
            }
        }
        foreach entry $buffer {
            if {[regexp {^(\s*)index_1\(} $entry -> indent]} {
                puts $channel "${indent}index_1(\"[format_values $index]\");"
            } elseif {[regexp {^(\s*)values\(} $entry -> indent]} {
                puts $channel "${indent}values(\"[format_values $values]\");"
            } else {
                puts $channel $entry
            }
        }
        set table ""
    }
    close $channel
}
