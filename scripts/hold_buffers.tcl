# ------------------------------------------------------------------
# hold_buffers.tcl: hold buffers by inserting stage and endpoint class
# ------------------------------------------------------------------

# Usage: HOLD_STAGES="cts:5_2_cts.odb groute:6_1_groute.odb ..." (in flow order)
# openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

proc fail {message} {
    puts "hold-buffers: FAIL $message"
    exit 1
}

if {![info exists ::env(HOLD_STAGES)] || [llength $::env(HOLD_STAGES)] < 1} {
    fail "HOLD_STAGES is not set (stage:database pairs in flow order)"
}

set stages {}
set paths  {}
foreach item $::env(HOLD_STAGES) {
    if {![regexp {^([A-Za-z0-9_]+):(.+)$} $item -> stage path]} {
        fail "stage entry '$item' is not of the form stage:database"
    }
    if {$stage in $stages} {
        fail "stage $stage is listed twice"
    }
    if {![file readable $path]} {
        fail "database of stage $stage is missing: $path"
    }
    set path [file normalize $path]
    if {$path in $paths} {
        fail "database $path is listed for two stages"
    }
    lappend stages $stage
    lappend paths  $path
}

# ---------------------------------------------------------------- hold buffers of each stage

# repair_timing names its hold buffers hold<N>. Each database is read into a
# database of its own, and all but the last are dropped once their names are
# taken, so that only one layout is held at a time.
proc hold_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

set present {}
set previous_count -1
set previous_stage ""
foreach stage $stages path $paths {
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        fail "database of stage $stage cannot be read: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "database of stage $stage holds no block: $path"
    }
    set block [$chip getBlock]
    dict set present $stage [hold_names $block]
    set count [dict size [dict get $present $stage]]
    puts "hold-buffers: stage $stage, $count hold buffers in $path"

    # A later stage only adds hold buffers, bar the odd one that setup
    # repair takes out, so a falling count means the stages are out of order.
    if {$count < $previous_count} {
        fail "stage order is not growing: $stage holds $count hold buffers, $previous_stage held $previous_count"
    }
    set previous_count $count
    set previous_stage $stage
    if {$stage ne [lindex $stages end]} {
        odb::dbDatabase_destroy $database
    }
}
set final_stage $stage
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- stage of first appearance

# A name that is absent from one stage and present again later was reused
# by a new session of the repair, so its stage could not be told.
set first_stage {}
set removed_by_stage {}
foreach stage $stages {
    dict set removed_by_stage $stage 0
}
set all_names {}
foreach stage $stages {
    dict for {name unused} [dict get $present $stage] {
        dict set all_names $name 1
    }
}
set reused {}
dict for {name unused} $all_names {
    set seen ""
    set gap 0
    foreach stage $stages {
        if {[dict exists $present $stage $name]} {
            if {$seen eq ""} {
                set seen $stage
            } elseif {$gap} {
                lappend reused "$name (again in $stage)"
            }
        } elseif {$seen ne ""} {
            set gap 1
        }
    }
    if {[dict exists $present $final_stage $name]} {
        dict set first_stage $name $seen
    } else {
        dict incr removed_by_stage $seen
    }
}
if {[llength $reused]} {
    fail "[llength $reused] hold buffer names disappear and come back, stage order unclear: [lrange $reused 0 4]"
}

# ---------------------------------------------------------------- endpoint classes

set classes {SI D SRAM port other}

proc passes_through {master} {
    regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# Classes of the loads reached from a net through buffers, inverters and
# delay cells, kept per net since hold buffers come in chains.
set net_classes {}
set other_pins  {}
proc load_classes {net} {
    global net_classes other_pins
    set name [$net getName]
    if {[dict exists $net_classes $name]} {
        return [dict get $net_classes $name]
    }
    dict set net_classes $name {}
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend found SRAM
        } elseif {[passes_through $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend found {*}[load_classes [$output getNet]]
                }
            }
        } elseif {[string match SDFH* [$master getName]] && $pin in {D SI}} {
            lappend found $pin
        } else {
            lappend found other
            regexp {^([A-Za-z0-9]+?)x} [$master getName] -> family
            dict set other_pins "[[$iterm getInst] getName]/$pin" "$family $pin"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found port
        }
    }
    set found [lsort -unique $found]
    dict set net_classes $name $found
    return $found
}

proc class_label {found} {
    global classes
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    set ordered {}
    foreach class $classes {
        if {$class in $found} {
            lappend ordered $class
        }
    }
    return "mixed [join $ordered +]"
}

set columns [concat $classes mixed total]
set table {}
set area  {}
foreach column $columns {
    foreach stage [concat $stages total] {
        dict set table $stage,$column 0
    }
    dict set area $column 0.0
}
set unclassified {}
set masters {}
set mixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    set master [$inst getMaster]
    dict incr masters [$master getName]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
        lappend unclassified "$name is a [$master getName], no buffer or delay cell"
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || $output eq "NULL"} {
        lappend unclassified "$name drives no net"
        continue
    }
    set found [load_classes $output]
    if {![llength $found]} {
        lappend unclassified "$name reaches no load from net [$output getName]"
        continue
    }
    set label [class_label $found]
    if {[llength $found] > 1} {
        dict incr mixed $label
        set label mixed
    }
    set stage [dict get $first_stage $name]
    dict incr table "$stage,$label"
    dict incr table "total,$label"
    dict incr table "$stage,total"
    dict incr table "total,total"
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set area $label [expr {[dict get $area $label] + $cell_area}]
    dict set area total  [expr {[dict get $area total] + $cell_area}]
}
if {[llength $unclassified]} {
    fail "[llength $unclassified] hold buffers cannot be classified: [lrange $unclassified 0 4]"
}

# ---------------------------------------------------------------- design figures

# Placed cells are counted as the Vt mix counts them: no macros, fill,
# decap or taps.
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    incr placed
}

set endpoints [dict create SI 0 D 0 SRAM 0 port 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] && $pin ne "clk"} {
            dict incr endpoints SRAM
        } elseif {[string match SDFH* [$master getName]] && $pin in {D SI}} {
            dict incr endpoints $pin
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr endpoints port
    }
}

# ---------------------------------------------------------------- report

set total [dict get $table total,total]
puts ""
puts "hold-buffers: $final_stage holds $total hold buffers in $placed placed standard cells"
puts "hold-buffers: masters [lsort -stride 2 -index 0 $masters]"
puts ""
puts [format "%-10s %7s %7s %7s %7s %7s %7s %7s   %s" stage {*}$columns "removed later"]
foreach stage [concat $stages total] {
    set values [lmap column $columns { dict get $table $stage,$column }]
    if {$stage eq "total"} {
        set removed [tcl::mathop::+ {*}[dict values $removed_by_stage]]
    } else {
        set removed [dict get $removed_by_stage $stage]
    }
    puts [format "%-10s %7d %7d %7d %7d %7d %7d %7d   %d" $stage {*}$values $removed]
}
set values [lmap column $columns { dict get $area $column }]
puts [format "%-10s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" "area um2" {*}$values]
puts ""
dict for {label count} $mixed {
    puts "hold-buffers: $label $count"
}
set other_kinds {}
dict for {pin kind} $other_pins {
    dict incr other_kinds $kind
}
set other_kinds [lsort -integer -decreasing -stride 2 -index 1 $other_kinds]
puts "hold-buffers: other loads [dict size $other_pins], by cell and pin [lrange $other_kinds 0 15]"
puts [format "hold-buffers: design endpoints SI %d D %d SRAM %d (inputs but clk) port %d" \
    {*}[lmap class {SI D SRAM port} { dict get $endpoints $class }]]
