# ------------------------------------------------------------------
# spares.tcl: spare cell clusters on a grid over the rows
# ------------------------------------------------------------------

set spare_prefix   spare_
set spare_clusters 40

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- name prefix

# The prefix marks spares for stitching and the checks, so no other cell
# may carry it.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        error "spares: [$inst getName] already carries the prefix $spare_prefix"
    }
}

# ---------------------------------------------------------------- masters

# The spare flops take the RVT scan flop that most registers use.
set flop_use {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFHx[0-9]+_ASAP7_75t_R$} $name]} {
        dict incr flop_use $name
    }
}
if {![dict size $flop_use]} {
    error "spares: the design has no RVT scan flop to copy"
}
set flop_master [lindex [lsort -integer -decreasing -stride 2 -index 1 $flop_use] 0]

# Kind, count and master of the members, in the order in which they are
# laid out from the lower row's west end. The kit has no multiplexer cell,
# so a hold multiplexer is made of the AO22 and an inverter.
set members [list \
    flop  2 $flop_master \
    tielo 1 TIELOx1_ASAP7_75t_R \
    inv   2 INVx1_ASAP7_75t_R \
    nand2 2 NAND2x1_ASAP7_75t_R \
    nor2  2 NOR2x1_ASAP7_75t_R \
    buf   1 BUFx2_ASAP7_75t_R \
    aoi21 1 AOI21x1_ASAP7_75t_R \
    oai21 1 OAI21x1_ASAP7_75t_R \
    aoi22 1 AOI22x1_ASAP7_75t_R \
    ao22  1 AO22x1_ASAP7_75t_R \
    xor2  1 XOR2x2_ASAP7_75t_R]

# Fractional drives are barred from the netlist, spares included.
set slots {}
set cluster_width 0
foreach {kind count name} $members {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: master $name is not in the kit"
    }
    if {[string match *x1p* $name] || [string match *xp* $name]} {
        error "spares: master $name is a fractional drive"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend slots [list [expr {$count > 1 ? "${kind}_$index" : $kind}] $master]
        incr cluster_width [$master getWidth]
    }
}

# The lower row takes members until it holds half the width.
set lower {}
set upper {}
set width 0
foreach slot $slots {
    if {2 * $width < $cluster_width} {
        lappend lower $slot
        incr width [[lindex $slot 1] getWidth]
    } else {
        lappend upper $slot
    }
}
set row_widths [list $width [expr {$cluster_width - $width}]]

# ---------------------------------------------------------------- free rows

# Each SRAM keeps out its halo, and blockages keep out their box.
set keepouts {}
set halo_x [expr {round($sram_halo_x * $dbu)}]
set halo_y [expr {round($sram_halo_y * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Spans of x in {x0 x1} pairs, less the spans in cut
proc subtract_spans {spans cut} {
    lassign $cut c0 c1
    set result {}
    foreach span $spans {
        lassign $span x0 x1
        if {$c1 <= $x0 || $c0 >= $x1} {
            lappend result $span
            continue
        }
        if {$c0 > $x0} {
            lappend result [list $x0 $c0]
        }
        if {$c1 < $x1} {
            lappend result [list $c1 $x1]
        }
    }
    return $result
}

# Free segments by the row's lower edge, each {x0 x1 orient site_origin}
set segments {}
set row_area 0.0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            set spans [subtract_spans $spans [list $x0 $x1]]
        }
    }
    foreach span $spans {
        lassign $span x0 x1
        dict lappend segments [$box yMin] [list $x0 $x1 [$row getOrient] [lindex [$row getOrigin] 0]]
        set row_area [expr {$row_area + double($x1 - $x0) * [$box dy] / $dbu / $dbu}]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Taps, endcaps and every other fixed cell, by the lower edge of each row
# that they cover
set obstacles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend obstacles $y [list [$box xMin] [$box xMax]]
    }
}

# ---------------------------------------------------------------- grid

# The pitch spreads the clusters evenly over the free rows. The grid is
# centred on the core, and a point that lies on no free row gets no cluster.
set pitch   [expr {sqrt($row_area / $spare_clusters)}]
set core    [$block getCoreArea]
set step    [expr {round($pitch * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $step))}]
set lines   [expr {max(1, round(double([$core dy]) / $step))}]
set first_x [expr {([$core xMin] + [$core xMax]) / 2 - ($columns - 1) * $step / 2}]
set first_y [expr {([$core yMin] + [$core yMax]) / 2 - ($lines - 1) * $step / 2}]

# Free segment of the row at y that holds x, or an empty list
proc segment_at {x y} {
    global segments
    if {[dict exists $segments $y]} {
        foreach segment [dict get $segments $y] {
            if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
                return $segment
            }
        }
    }
    return {}
}

# Start on the site grid of the row at y, within the segment that holds x,
# of a free span of the given width whose centre lies nearest x. Returns
# {start distance orient} or an empty list.
proc nearest_start {x y width} {
    global obstacles site_width
    set segment [segment_at $x $y]
    if {![llength $segment]} {
        return {}
    }
    lassign $segment x0 x1 orient origin
    set spans [list [list $x0 $x1]]
    if {[dict exists $obstacles $y]} {
        foreach obstacle [dict get $obstacles $y] {
            set spans [subtract_spans $spans $obstacle]
        }
    }
    set best {}
    foreach span $spans {
        lassign $span s0 s1
        set low  [expr {$origin + int(ceil(double($s0 - $origin) / $site_width)) * $site_width}]
        set high [expr {$origin + int(floor(double($s1 - $width - $origin) / $site_width)) * $site_width}]
        if {$high < $low} {
            continue
        }
        set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
        set start [expr {min($high, max($low, $wanted))}]
        set distance [expr {abs($start + $width / 2 - $x)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $start $distance $orient]
        }
    }
    return $best
}

# ---------------------------------------------------------------- clusters

# A cluster takes the row under its point and the row above or below it,
# whichever pair leaves it nearer the point. Its tie cell drives every
# input of the cluster.
set cluster  0
set skipped  0
set spares   {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $step}]
        set y [expr {$first_y + $line * $step}]
        set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
        if {![llength [segment_at $x $row_y]]} {
            incr skipped
            continue
        }

        set best {}
        foreach pair [list [list $row_y [expr {$row_y + $row_height}]] [list [expr {$row_y - $row_height}] $row_y]] {
            set starts [lmap pair_y $pair width $row_widths { nearest_start $x $pair_y $width }]
            if {{} in $starts} {
                continue
            }
            set cost [expr {[lindex $starts 0 1] + [lindex $starts 1 1]}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $pair $starts]
            }
        }
        if {![llength $best] || [lindex $best 0] > $step / 2} {
            incr skipped
            continue
        }

        set name ${spare_prefix}$cluster
        set tie [odb::dbNet_create $block ${name}_tie]
        foreach row_slots [list $lower $upper] pair_y [lindex $best 1] start [lindex $best 2] {
            lassign $start left distance orient
            foreach slot $row_slots {
                lassign $slot kind master
                set inst [odb::dbInst_create $block $master ${name}_$kind]
                $inst setOrient $orient
                $inst setLocation $left $pair_y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] || ($kind eq "tielo" && [$iterm isOutputSignal])} {
                        $iterm connect $tie
                    }
                }
                dict lappend obstacles $pair_y [list $left [expr {$left + [$master getWidth]}]]
                incr left [$master getWidth]
                lappend spares $inst
            }
        }
        incr cluster
    }
}

# The gates and the tie cell are dont_touch. The flops are not, because a
# dont_touch flop stops the tree builder. global_connect skips dont_touch
# cells, so the supplies are connected first.
global_connect
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------- report

set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: row area %.1f um2, pitch %.2f um, %d clusters of %d cells, %d grid points off the rows" \
    $row_area $pitch $cluster [llength $slots] $skipped]
puts [format "spares: %d cells, %.1f um2, flops %s" [llength $spares] $spare_area $flop_master]
