# ------------------------------------------------------------------
# eco_export.tcl: open nets of an ECO round, as DEF
# ------------------------------------------------------------------

# The round ECO_NAME reads its open database ECO_OPEN. Nets without wires
# are routed, and so are the nets named in ECO_WORK/release.txt and the
# neighbours over the changed cells of ECO_WORK/changed.txt, whose wires
# come out here. Every other wire is held.
source [file join [file dirname [info script]] eco_wires.tcl]
set work      $::env(ECO_WORK)
set hold_top  $::env(ECO_HOLD_TOP)
read_db $::env(ECO_OPEN)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]


proc routable {net} {
    expr {[$net getSigType] ni {POWER GROUND}
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# ---------------------------------------------------------------- nets of the round

set open {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [routable $net]} {
        dict set open [$net getName] changed
    }
}
set changed_count [dict size $open]

# A wire that reaches above the round's top layer stays, since taking it
# out would change a layer that the round holds.
set top_level [[$tech findLayer $hold_top] getRoutingLevel]

proc release {net reason} {
    global open top_level
    if {[dict exists $open [$net getName]] || [$net getSigType] eq "CLOCK" || ![routable $net]} {
        return 0
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_top $net] > $top_level} {
        return 0
    }
    odb::dbWire_destroy $wire
    dict set open [$net getName] $reason
    return 1
}

# ---------------------------------------------------------------- earlier attempts

set released_before 0
foreach name [read_list $work/release.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_export: net $name of an earlier attempt not found"
    }
    incr released_before [release $net violation]
}

# ---------------------------------------------------------------- neighbours

# Signal wires on M1 to M2 that cross a changed cell can block its new pins,
# since the router cannot move a held wire.
set boxes {}
foreach name [read_list $work/changed.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_export: changed cell $name not found"
    }
    lappend boxes [$inst getBBox]
}
set kept [read_list $work/keep.txt]
set pin_layers {M1 M2}
set bin 5000
set bins {}
foreach box $boxes {
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend bins $x,$y $box
        }
    }
}

proc near_boxes {x_min y_min x_max y_max} {
    global bin bins
    set near {}
    for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
        for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
            if {[dict exists $bins $x,$y]} {
                lappend near {*}[dict get $bins $x,$y]
            }
        }
    }
    return $near
}

set neighbours 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set hit 0
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            set layer [$via getBottomLayer]
            set x_min $x
            set y_min $y
            set x_max $x
            set y_max $y
        } else {
            lassign $shape - layer x_min y_min x_max y_max
        }
        if {[$layer getName] ni $pin_layers} {
            continue
        }
        foreach box [near_boxes $x_min $y_min $x_max $y_max] {
            if {$x_min <= [$box xMax] && $x_max >= [$box xMin] && $y_min <= [$box yMax] && $y_max >= [$box yMin]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            break
        }
    }
    if {$hit && [$net getName] ni $kept} {
        incr neighbours [release $net neighbour]
    }
}

# ---------------------------------------------------------------- output

set stream [open $work/route_nets.txt w]
dict for {name reason} $open {
    puts $stream "$name $reason"
}
close $stream
write_def $work/open.def
puts "eco_export: $changed_count nets changed, $neighbours neighbours and $released_before nets of earlier\
    violations released, [dict size $open] nets to route, [llength $boxes] changed cells"
