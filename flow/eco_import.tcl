# ------------------------------------------------------------------
# eco_import.tcl: routed nets of an ECO round into its database
# ------------------------------------------------------------------

# The routed nets are read from the route session's DEF and encoded as
# the DEF reader would, into the open database, whose other wires stay.
source [file join [file dirname [info script]] settings.tcl]
set work $::env(ECO_WORK)
set name $::env(ECO_NAME)
read_db $::env(ECO_OPEN)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

source [file join [file dirname [info script]] eco_wires.tcl]
set route_nets [read_route_nets $work/route_nets.txt]

# ---------------------------------------------------------------- DEF nets

# One entry a net, from its dash to its semicolon.
proc net_entries {path wanted} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [string first "\nNETS " $text]
    set end   [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} {
        error "no NETS section in $path"
    }
    set entries {}
    foreach entry [split [string range $text $start $end] ";"] {
        set entry [string trim $entry]
        if {[regexp {^(?:NETS \d+\s+)?- (\S+)} $entry -> net_name] && [dict exists $wanted $net_name]} {
            dict set entries $net_name $entry
        }
    }
    return $entries
}

proc encode_net {net entry} {
    global block tech
    set routing [string first "+ ROUTED" $entry]
    if {$routing < 0} {
        error "[$net getName] has no routing"
    }
    set tokens [regexp -all -inline {\S+} [string range $entry [expr {$routing + 8}] end]]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set layers {}
    set index 0
    set count [llength $tokens]
    set start 1
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$start} {
            set layer [$tech findLayer $token]
            if {$layer eq "NULL"} {
                error "[$net getName]: unknown layer $token"
            }
            $encoder newPath $layer ROUTED
            dict set layers $token 1
            set start 0
            set x {}
            set y {}
            incr index
            continue
        }
        switch -- $token {
            NEW {
                set start 1
                incr index
            }
            ( {
                set values [lrange $tokens [expr {$index + 1}] [expr {[lsearch -start $index $tokens )] - 1}]]
                lassign $values new_x new_y ext
                if {$new_x ne "*"} { set x $new_x }
                if {$new_y ne "*"} { set y $new_y }
                if {$ext eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $ext
                }
                set index [expr {[lsearch -start $index $tokens )] + 1}]
            }
            RECT {
                lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                incr index 7
            }
            default {
                if {[string index $token 0] eq "+"} {
                    error "[$net getName]: unexpected $token in routing"
                }
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $token]
                    if {$via eq "NULL"} {
                        error "[$net getName]: unknown via $token"
                    }
                    $encoder addVia $via
                }
                incr index
            }
        }
    }
    $encoder end
    return [dict keys $layers]
}

# ---------------------------------------------------------------- encode

set entries [net_entries $work/routed.def $route_nets]
set layers_used {}
dict for {net_name reason} $route_nets {
    if {![dict exists $entries $net_name]} {
        error "$name: $net_name is missing from the routed DEF"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "$name: $net_name not found"
    }
    foreach layer [encode_net $net [dict get $entries $net_name]] {
        dict incr layers_used $layer
    }
}

# The encoded nets are written out again and must read as routed.
write_def $work/imported.def
set imported [net_entries $work/imported.def $route_nets]
set differ 0
dict for {net_name entry} $entries {
    set routed_text  [regexp -all -inline {\S+} [string range $entry [string first "+ ROUTED" $entry] end]]
    set written_text [regexp -all -inline {\S+} [string range [dict get $imported $net_name] [string first "+ ROUTED" [dict get $imported $net_name]] end]]
    if {$routed_text ne $written_text} {
        puts "$name: $net_name differs from its route"
        incr differ
    }
}
if {$differ} {
    error "$name: $differ nets differ from their routes"
}

set reasons {}
dict for {net_name reason} $route_nets {
    dict incr reasons $reason
}
puts "$name: [dict size $route_nets] nets routed ([join [lmap {key value} $reasons {list $key $value}] {, }]),\
    layers [join [lmap {key value} $layers_used {list $key $value}] {, }]"

check_antennas -report_file $build_dir/reports/${name}_antennas.txt
write_db $::env(ECO_OUT)
