# ------------------------------------------------------------------
# eco_steps.tcl: opening and rerouting of an ECO round
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same
# parasitics. They are read again after the SDC, since the timer keeps each
# net's reduced model from before a later set_load.
proc eco_read_parasitics {spef} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

# Decap and fill went in before detailed routing, and remove_fillers takes
# them out. Each is put back afterwards where no new or moved cell has
# taken its place, and the router keeps clear of it as before.
proc eco_open {} {
    global eco_spacers eco_before
    set block [ord::get_db_block]
    set eco_spacers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend eco_spacers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers

    set eco_before {}
    foreach inst [$block getInsts] {
        dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
}

# Only new and resized cells move in legalization, and the wires of every
# net on them are taken out. The database is written with its new global
# routes, and flow/round_route.sh routes it.
proc eco_reroute {reports name open_db} {
    global eco_spacers eco_before
    set block [ord::get_db_block]

    set changed {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $eco_before $inst_name]
            && [lindex [dict get $eco_before $inst_name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] ne "FIRM"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {net_name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    set boxes [lmap inst $changed { $inst getBBox }]
    set restored 0
    foreach spacer $eco_spacers {
        lassign $spacer spacer_name master x y orient
        set x1 [expr {$x + [$master getWidth]}]
        set y1 [expr {$y + [$master getHeight]}]
        set free 1
        foreach box $boxes {
            if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
                set free 0
                break
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $master $spacer_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        }
    }
    global_connect
    check_placement -verbose
    puts "$name: [llength $changed] cells new or resized, [dict size $nets] nets rerouted,\
        $restored of [llength $eco_spacers] fill cells kept"

    global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
    write_db $open_db
}
