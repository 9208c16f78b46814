# ------------------------------------------------------------------
# eco_check.tcl: the router's own rule check on an ECO round's result
# ------------------------------------------------------------------

# The route session holds every untouched net as special wiring, and the
# router does not apply its corner-spacing and end-of-line rules against
# special wiring. Run tr-1.2b left 218 such pairs between a routed net and
# a held one, which the sign-off command's routing check found and the
# route session did not. The imported database is therefore checked with
# every net as regular wiring, over the area of the routed nets. A held
# net in a violation between two nets is released for the next attempt,
# where it is routed as a regular net. A violation between two routed nets,
# or of one net alone, is counted and left to the sign-off checks, since
# releasing nets cannot change it.
source [file join [file dirname [info script]] settings.tcl]
set work $::env(ECO_WORK)
set name $::env(ECO_NAME)
read_db $::env(ECO_OUT)
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_wires.tcl]
set route_nets [read_route_nets $work/route_nets.txt]

# ---------------------------------------------------------------- area

set box {}
dict for {net_name reason} $route_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
        error "$name: routed net $net_name is not in the database"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "$name: routed net $net_name has no wire"
    }
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign [lrange $shape 2 3] x0 y0
            set x1 $x0
            set y1 $y0
        } else {
            lassign [lrange $shape 2 5] x0 y0 x1 y1
        }
        if {![llength $box]} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
                [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
        }
    }
}
if {![llength $box]} {
    error "$name: no routed net has a wire to check"
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
    [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]

# ---------------------------------------------------------------- check

file delete $work/check.rpt
drt::check_drc -box $box -output_file $work/check.rpt -marker_name eco_check
if {![file exists $work/check.rpt]} {
    error "$name: the rule check wrote no report"
}
set stream [open $work/check.rpt]
set text [read $stream]
close $stream
set entries [regexp -all -inline -line {^violation type:.*\n\tsrcs:.*} $text]
if {[llength $entries] != [regexp -all -line {^violation type:} $text]} {
    error "$name: a violation in $work/check.rpt has no sources line"
}

set released {}
set pairs  0
set routed 0
set single 0
foreach entry $entries {
    set nets [lsort -unique [lmap {- net_name} [regexp -all -inline {net:(\S+)} $entry] { set net_name }]]
    if {[llength $nets] < 2} {
        incr single
        continue
    }
    set held {}
    foreach net_name $nets {
        if {![dict exists $route_nets $net_name]} {
            lappend held $net_name
        }
    }
    if {![llength $held]} {
        incr routed
        continue
    }
    incr pairs
    foreach net_name $held {
        dict set released $net_name 1
    }
}
puts "$name: rule check, [llength $entries] violations: $pairs between a held net and another,\
    $routed between routed nets, $single of one net"
if {$pairs} {
    set stream [open $work/release.txt a]
    foreach net_name [dict keys $released] {
        puts $stream $net_name
    }
    close $stream
    puts "$name: [dict size $released] held nets released for the next attempt"
    exit 3
}
