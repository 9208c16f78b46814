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
foreach entry $entries {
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
# A held net in a violation is released, and a released neighbour in one
# keeps its wires next time, since they were legal before the round.
if {$violations} {
    set released {}
    set kept {}
    foreach {- net_name} [regexp -all -inline {net:(\S+)} $report] {
        if {![dict exists $route_nets $net_name]} {
            dict set released $net_name 1
        } elseif {[dict get $route_nets $net_name] eq "neighbour"} {
            dict set kept $net_name 1
        }
    }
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
    puts "$name: $violations router violations, [dict size $released] held nets in them released and\
        [dict size $kept] neighbours kept for the next attempt"
    exit 3
}

write_def $work/routed.def
