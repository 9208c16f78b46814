# ------------------------------------------------------------------
# eco_check.tcl: the router's own rule check on an ECO round's result
# ------------------------------------------------------------------

# The route session holds every untouched net as special wiring, and the
# router checks no corner-spacing or end-of-line rule against special
# wiring: the rule check run in a route session on its own result found
# none of the violations that the same check found after the import. The
# imported database is therefore checked with every net as regular wiring,
# over the area of the routed nets. The held net in each violation between
# a routed net and a held one is released for the next attempt, to be
# routed as a regular net with the rest, where the round may change its
# wires; where it may not, the violation becomes a routing blockage on its
# layer in the next attempt (ECO_WORK/blockages.txt), so that the routed
# nets keep clear of it. A bare check also reports false markers at the
# edges of its tiles of seven global-route cells: a marker within 50 nm of
# such an edge is counted and left, as is a violation between two routed
# nets, between two held nets, or of one net alone, since neither a release
# nor a blockage changes it. The sign-off routing check judges all of them.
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
set entries [regexp -all -inline -line {^violation type:.*\n\tsrcs:.*\n\tbbox.*} $text]
if {[llength $entries] != [regexp -all -line {^violation type:} $text]} {
    error "$name: a violation in $work/check.rpt has no sources or box line"
}

# ---------------------------------------------------------------- tiles

set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$name: the database has no global-route grid"
}
set tile_x {}
set tile_y {}
foreach {axis positions} [list x [$grid getGridX] y [$grid getGridY]] {
    set index 0
    foreach position $positions {
        if {$index % 7 == 0} {
            lappend tile_$axis $position
        }
        incr index
    }
}
if {![llength $tile_x] || ![llength $tile_y]} {
    error "$name: the database has no global-route grid"
}
set edge_margin [expr {round(0.05 * $dbu)}]

proc near_line {low high lines margin} {
    foreach line $lines {
        if {$low - $margin <= $line && $line <= $high + $margin} {
            return 1
        }
    }
    return 0
}

proc at_tile_edge {x0 y0 x1 y1} {
    global tile_x tile_y edge_margin
    expr {[near_line $x0 $x1 $tile_x $edge_margin] || [near_line $y0 $y1 $tile_y $edge_margin]}
}

# ---------------------------------------------------------------- violations


# A held net is released unless an earlier attempt released it, or it is
# a clock net, or its wires reach above the round's top layer, which the
# round holds (flow/eco_export.tcl).
set hold_level [[[[ord::get_db] getTech] findLayer $::env(ECO_HOLD_TOP)] getRoutingLevel]
set released_before [read_list $work/release.txt]
proc releasable {net_name} {
    global block hold_level released_before
    if {$net_name in $released_before} {
        return 0
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
        error "eco_check: held net $net_name is not in the database"
    }
    expr {[$net getSigType] ni {POWER GROUND CLOCK} && [wire_top $net] <= $hold_level}
}

# Otherwise a violation becomes a blockage, unless it lies on M1 or where
# an earlier attempt's blockage did not clear it.
set blocked {}
foreach line [read_list $work/blockages.txt] {
    lappend blocked $line
}
proc blocked_before {layer_name x0 y0 x1 y1} {
    global blocked
    foreach box $blocked {
        lassign $box layer bx0 by0 bx1 by1
        if {$layer eq $layer_name && $x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
            return 1
        }
    }
    return 0
}


set released {}
set blockages {}
set pairs  0
set edge   0
set routed 0
set single 0
foreach entry $entries {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry \
            -> x0 y0 x1 y1 layer_name]} {
        error "$name: a violation in $work/check.rpt has no box: [lindex [split $entry \n] 0]"
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    if {[at_tile_edge $x0 $y0 $x1 $y1]} {
        incr edge
        continue
    }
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
    if {[llength $held] == [llength $nets]} {
        incr routed
        continue
    }
    incr pairs
    set releasable [lmap net_name $held {
        if {[releasable $net_name]} { set net_name } else { continue }
    }]
    if {[llength $releasable]} {
        foreach net_name $releasable {
            dict set released $net_name 1
        }
    } elseif {$layer_name ne "M1" && ![blocked_before $layer_name $x0 $y0 $x1 $y1]} {
        dict set blockages "$layer_name [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]" 1
    }
}
puts "$name: rule check, [llength $entries] violations: $pairs between a routed net and a held one,\
    $edge at a check tile's edge, $routed between two routed or two held nets, $single of one net"
set stream [open $work/check_summary.txt w]
puts $stream "$name: held $pairs edge $edge two_nets $routed one_net $single"
close $stream

# Exit 3 when the next attempt has something new, 4 when violations
# between a routed net and a held one remain and nothing new is left to
# try, so that flow/eco_route.sh ends the round with them listed.
if {$pairs} {
    set new_released [lmap net_name [dict keys $released] {
        if {$net_name in [read_list $work/release.txt]} { continue } else { set net_name }
    }]
    set new_blockages [lmap box [dict keys $blockages] {
        if {$box in [read_list $work/blockages.txt]} { continue } else { set box }
    }]
    if {![llength $new_released] && ![llength $new_blockages]} {
        puts "$name: every such violation was released or blocked before"
        exit 4
    }
    set stream [open $work/release.txt a]
    foreach net_name $new_released {
        puts $stream $net_name
    }
    close $stream
    set stream [open $work/blockages.txt a]
    foreach box $new_blockages {
        puts $stream $box
    }
    close $stream
    puts "$name: [llength $new_released] held nets released and [llength $new_blockages] blockages for the next attempt"
    exit 3
}
