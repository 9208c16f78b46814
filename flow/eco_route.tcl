# ------------------------------------------------------------------
# eco_route.tcl: detailed route of an ECO round's open nets
# ------------------------------------------------------------------

# Runs in a session of its own, read from DEF. Every net that keeps its
# wires is made special, with those wires as its special wiring, so that
# the router routes only the open nets and moves nothing else. Made so in
# a session read from the database, the router crashed.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set work         $::env(ECO_WORK)
set name         $::env(ECO_NAME)
set_thread_count 8

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $work/open.def
set block [ord::get_db_block]

# ---------------------------------------------------------------- held wires

source [file join [file dirname [info script]] eco_wires.tcl]
set route_nets [read_route_nets $work/route_nets.txt]

set held 0
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[dict exists $route_nets [$net getName]]} {
        error "$name: net [$net getName] to be routed still has wires"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape - layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "$name: $held nets held with $shapes shapes, [dict size $route_nets] nets to route"

# ---------------------------------------------------------------- blockages

# Each violation that the rule check of an earlier attempt found between
# a routed net and a held one is a routing blockage on its layer, one
# line a box in database units (flow/eco_check.tcl). The blockages stay
# in this session: the routed nets alone go back into the database.
set blockages 0
if {[file exists $work/blockages.txt]} {
    set stream [open $work/blockages.txt]
    foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line layer_name x0 y0 x1 y1
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$name: blockage on unknown layer $layer_name"
        }
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr blockages
    }
    close $stream
}
puts "$name: $blockages blockages of earlier attempts"

# ---------------------------------------------------------------- route

set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
global_route -congestion_report_file $work/congestion.rpt

# The first two passes visit the whole block. A round that has not
# converged by the fortieth will not (the base's first round was at 4
# violations after twenty), and starts again with the held wires in its
# violations released.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $work/drc.rpt -droute_end_iter 40 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> inst_name]} {
        puts "$name: DRT-1231 on $inst_name"
        set stream [open $work/release.txt a]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "$name: $inst_name of DRT-1231 not found"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                puts $stream [$net getName]
            }
        }
        close $stream
        exit 3
    }
    error $message
}

# A violation whose every net is a port pin with no cell on it lies in
# the pin's own shape, which the round cannot change: the unread
# reg_wdata pins on M5 are below the minimum area once M5 is not a routing
# layer. Such violations are listed and left.
set stream [open $work/drc.rpt]
set entries [lrange [regexp -all -inline -line {^violation type:.*(?:\n\t.*)*} [read $stream]] 0 end]
close $stream
set report {}
set pin_only 0
set at_blockage 0
foreach entry $entries {
    # A violation against a blockage of this session is not in the
    # database; the rule check after the import finds what stands there.
    if {[regexp {obstruction:} $entry]} {
        incr at_blockage
        continue
    }
    set own 1
    foreach {- net_name} [regexp -all -inline {net:(\S+)} $entry] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
        }
        if {$net eq "NULL" || [dict exists $route_nets $net_name] || [$net isSpecial]
            || [llength [$net getITerms]] > 0} {
            set own 0
        }
    }
    if {$own && [regexp {net:} $entry]} {
        puts "$name: left in a port pin's own shape: [lindex [split $entry \n] 0], [string trim [lindex [split $entry \n] 1]]"
        incr pin_only
    } else {
        append report $entry "\n"
    }
}

set violations [regexp -all -line {^violation type:} $report]
if {$at_blockage} {
    puts "$name: $at_blockage router violations against the session's blockages"
}
# A held net in a violation is released, and a released neighbour in one
# keeps its wires next time, since they were legal before the round. An
# attempt is made again only when that changes what it routes, and never
# after the last: a violation left then is written with the route, and
# the round's report lists it.
if {$violations} {
    set released_before [read_list $work/release.txt]
    set kept_before [read_list $work/keep.txt]
    set released {}
    set kept {}
    foreach {- net_name} [regexp -all -inline {net:(\S+)} $report] {
        if {![dict exists $route_nets $net_name]} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && $net_name ni $released_before} {
                dict set released $net_name 1
            }
        } elseif {[dict get $route_nets $net_name] eq "neighbour" && $net_name ni $kept_before} {
            dict set kept $net_name 1
        }
    }
    puts "$name: $violations router violations, [dict size $released] held signal nets in them not released\
        before, and [dict size $kept] released neighbours not kept before"
    if {([dict size $released] || [dict size $kept]) && ![info exists ::env(ECO_LAST_ATTEMPT)]} {
        set stream [open $work/release.txt a]
        foreach net_name [dict keys $released] {
            puts $stream $net_name
        }
        close $stream
        set stream [open $work/keep.txt a]
        foreach net_name [dict keys $kept] {
            puts $stream $net_name
        }
        close $stream
        puts "$name: those held nets are released and those neighbours kept for the next attempt"
        exit 3
    }
}
set stream [open $work/router_left.txt w]
puts $stream $violations
close $stream
if {$violations} {
    puts "$name: $violations router violations written with the route (report $work/drc.rpt)"
}

write_def $work/routed.def
