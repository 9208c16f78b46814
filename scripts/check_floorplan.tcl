# ------------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

# The first 20 violations are printed, and all are counted.
set failures {}
proc fail {message} {
    lappend ::failures $message
    if {[llength $::failures] <= 20} {
        puts "check-floorplan: FAIL $message"
    }
}

# ---------------------------------------------------------------- settings

# The specification's targets, against which the flow's settings are held
if {abs($core_utilization - 0.52) > 1e-6} { fail "core_utilization is $core_utilization, not 0.52" }
if {abs($core_aspect_ratio - 1.25) > 1e-6} { fail "core_aspect_ratio is $core_aspect_ratio, not 1.25" }
if {[lindex [split $signal_layers -] end] ne "M7"} { fail "signal routing ends on [lindex [split $signal_layers -] end], not M7" }
if {[lindex [split $clock_layers -] end] ne "M7"} { fail "clock routing ends on [lindex [split $clock_layers -] end], not M7" }
if {$supply_pin_layer ne "M9"} { fail "supply pins are on $supply_pin_layer, not M9" }
if {$sram_halo_x <= 0 || $sram_halo_y <= 0} { fail "SRAM halo $sram_halo_x x $sram_halo_y is no keep-out" }

# ---------------------------------------------------------------- starting utilization

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]

proc area_um2 {box dbu} {
    expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set used 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start_core [$floorplan getCoreArea]
set start_utilization [expr {$used / [area_um2 $start_core $dbu]}]
puts [format "check-floorplan: starting utilization %.2f%%" [expr {100 * $start_utilization}]]
if {abs($start_utilization - $core_utilization) > 0.005} {
    fail [format "starting utilization %.2f%% is not within 0.5 points of %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]]
}

# ---------------------------------------------------------------- placed design

read_db $::env(PLACED)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [$tech getManufacturingGrid]

foreach edge {xMin yMin xMax yMax} {
    if {[$core $edge] != [$start_core $edge]} { fail "core $edge moved after the floorplan" }
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $core_aspect_ratio) > 0.01 * $core_aspect_ratio} {
    fail [format "core width to height is %.3f, not %.2f" $aspect $core_aspect_ratio]
}

set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
puts [format "check-floorplan: core %.3f x %.3f um, placed utilization %.2f%%" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [expr {100 * $used / [area_um2 $core $dbu]}]]

# ---------------------------------------------------------------- macros

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 8} { fail "[llength $srams] macros, not 8 SRAMs" }

set band_top [$core yMin]
foreach inst $srams {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![regexp {u_store([01])\.banks\\?\[([0-3])\\?\]} $name -> store bank]} {
        fail "$name is no bank of a store"
        continue
    }
    set place($store,$bank) $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "$name lies off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { fail "$name lies outside the core" }
    if {[$box yMin] - [$core yMin] > 0.1 * $dbu || [$box yMin] < [$core yMin]} { fail "$name is not on the south edge" }
    set band_top [expr {max($band_top, [$box yMax])}]

    # Pin edge and read data from the pins themselves
    set orientation [expr {$store == 0 ? "R180" : "MX"}]
    if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], not $orientation" }
    set shape [[$inst findITerm {rd_out[0]}] getBBox]
    set channel_side [expr {$store == 0 ? [$box xMax] : [$box xMin]}]
    if {abs([$shape xMin] - $channel_side) > 0.1 * $dbu && abs([$shape xMax] - $channel_side) > 0.1 * $dbu} {
        fail "$name has its pins away from the channel"
    }
    if {[$shape yMin] < ([$box yMin] + [$box yMax]) / 2} { fail "$name has rd_out away from the logic" }
}

for {set bank 0} {$bank < 4} {incr bank} {
    if {![info exists place(0,$bank)] || ![info exists place(1,$bank)]} {
        fail "bank pair $bank is incomplete"
        continue
    }
    set left  [$place(0,$bank) getBBox]
    set right [$place(1,$bank) getBBox]
    set channel [expr {double([$right xMin] - [$left xMax]) / $dbu}]
    if {abs($channel - $sram_channel) > 1.0} { fail [format "channel of pair %d is %.3f um, not %.1f" $bank $channel $sram_channel] }
    if {$bank > 0 && [$left xMin] <= [[$place(1,[expr {$bank - 1}]) getBBox] xMax]} { fail "pair $bank is not east of pair [expr {$bank - 1}]" }
}

foreach first $srams {
    foreach second $srams {
        if {$first ne $second && [overlaps [$first getBBox] [$second getBBox]]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# ---------------------------------------------------------------- keep-outs

set halo_x [expr {round($sram_halo_x * $dbu)}]
set halo_y [expr {round($sram_halo_y * $dbu)}]
set check_cells [expr {![info exists ::env(KEEPOUT_ROWS_ONLY)]}]
foreach inst $srams {
    set box [$inst getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} {
            fail "row [$row getName] enters the keep-out of [$inst getName]"
        }
    }
    if {!$check_cells} {
        continue
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        if {[overlaps [$cell getBBox] $keepout]} {
            fail "[$cell getName] lies in the keep-out of [$inst getName]"
        }
    }
}

# ---------------------------------------------------------------- spare cells

# Every spare is fixed on a site of a row, in the row's orientation, clear
# of the keep-outs and of every other fixed cell. Gates and tie cells are
# dont_touch, and flops are not.
set spare_prefix spare_
set keepouts [lmap inst $srams {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_at {}
foreach row [$block getRows] {
    dict lappend row_at [[$row getBBox] yMin] $row
}
set spares {}
set fixed_at {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        lappend spares $inst
    } elseif {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        dict lappend fixed_at [[$inst getBBox] yMin] $inst
    }
}
foreach inst $spares {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "spare $name is [$inst getPlacementStatus], not fixed" }
    set is_flop [string match SDFH* [[$inst getMaster] getName]]
    if {$is_flop && [$inst isDoNotTouch]} { fail "spare flop $name is dont_touch" }
    if {!$is_flop && ![$inst isDoNotTouch]} { fail "spare $name is not dont_touch" }

    set on_row 0
    if {[dict exists $row_at [$box yMin]]} {
        foreach row [dict get $row_at [$box yMin]] {
            set row_box [$row getBBox]
            if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] && [$box yMax] <= [$row_box yMax]} {
                set on_row 1
                set site [[$row getSite] getWidth]
                if {([$box xMin] - [lindex [$row getOrigin] 0]) % $site} { fail "spare $name lies off the site grid of [$row getName]" }
                if {[$inst getOrient] ne [$row getOrient]} { fail "spare $name is [$inst getOrient] on [$row getName], which is [$row getOrient]" }
            }
        }
    }
    if {!$on_row} { fail "spare $name lies on no row" }
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            fail "spare $name lies in a keep-out"
        }
    }
    if {[dict exists $fixed_at [$box yMin]]} {
        foreach other [dict get $fixed_at [$box yMin]] {
            if {[overlaps $box [$other getBBox]]} { fail "spare $name overlaps [$other getName]" }
        }
    }
    dict lappend fixed_at [$box yMin] $inst
}
set clusters [llength [lsort -unique [lmap inst $spares {
    regsub "^${spare_prefix}(\\d+)_.*" [$inst getName] {\1}
}]]]
puts "check-floorplan: [llength $spares] spare cells in $clusters clusters"

# ---------------------------------------------------------------- pins

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { fail "supply pin $name has a shape on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    if {[llength $pins] != 1} {
        fail "$name has [llength $pins] pins"
        continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[string match s_axis_* $name]} {
        set side west
        set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_top}]
        set expected_layer $pin_layer_side
    } elseif {[string match m_axis_* $name]} {
        set side east
        set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $band_top}]
        set expected_layer $pin_layer_side
    } else {
        set side north
        set ok [expr {[$box yMax] == [$die yMax]}]
        set expected_layer $pin_layer_top
    }
    if {!$ok} { fail "$name is not on the $side edge above the SRAMs" }
    if {$layer ne $expected_layer} { fail "$name is on $layer, not $expected_layer" }
    if {$name eq "core_clk" && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 0.02 * [$die dx]} {
        fail "core_clk is not at the middle of the north edge"
    }
}

# ---------------------------------------------------------------- scan

# A test enable may reach its pin through buffers and inverter pairs.
proc reaches_scan_en {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return [expr {!$inverted}]
            }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# A clock pin reaches a clock port through buffers and clock gates.
proc reaches_clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {core_clk reg_clk}}]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# An unused spare flop has its SE tied low and is left out.
set flops 0
set gates 0
set unused_spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    } elseif {[string match SDFH* $master] && [string match ${spare_prefix}* [$inst getName]] &&
              ![reaches_clock_port [[$inst findITerm CLK] getNet]]} {
        incr unused_spares
    } elseif {[string match SDFH* $master]} {
        incr flops
        if {![reaches_scan_en [[$inst findITerm SE] getNet]]} { fail "SE of [$inst getName] does not come from scan_en" }
    } elseif {[string match ICG* $master]} {
        incr gates
        if {![reaches_scan_en [[$inst findITerm SE] getNet]]} { fail "SE of clock gate [$inst getName] does not come from scan_en" }
    }
}
puts "check-floorplan: $flops scan flops, $gates clock gates, $unused_spares unused spare flops left out"

# ---------------------------------------------------------------- verdict

if {[llength $failures]} {
    puts "check-floorplan: [llength $failures] violations"
    exit 1
}
puts "check-floorplan: pass"
