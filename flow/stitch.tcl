# ------------------------------------------------------------------
# stitch.tcl: scan chains stitched in placement order
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/4_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains    8
set scan_buffer    BUFx2_ASAP7_75t_R
set spare_prefix   spare_

# ---------------------------------------------------------------- tracing

# The port behind a net, through buffers, inverters and clock gates, and
# the number of gates passed on the way.
proc net_source {net} {
    set gates 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gates]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "stitch: net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [$inst getName] $gates]
        }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------- unused spares

# A spare flop whose clock pin comes from no clock port is unused. Its
# clock, SI and SE are tied low, and it stays off the chains.
array set unused_spare {}
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [lindex [net_source $clock] 0] ni {core_clk reg_clk}} {
        set unused_spare($inst) 1
    }
}
puts "stitch: [array size unused_spare] unused spare flops left out of the chains"

# ---------------------------------------------------------------- scan enables

# Every flop's SE and every clock gate's SE must come from scan_en, so that
# shift mode shifts every flop through every gate.
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[info exists unused_spare($inst)]} {
        continue
    }
    if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
        set source [lindex [net_source [[$inst findITerm SE] getNet]] 0]
        if {$source ne "scan_en"} {
            error "stitch: SE of [$inst getName] comes from $source, not scan_en"
        }
    }
    if {[string match SDFH* $master_name]} {
        lappend flops $inst
    }
}

# ---------------------------------------------------------------- domains

# The root gate's output is the gated core clock. Flops on it, or on the
# reg_clk port net, sit nearest the mean arrival and may end a chain.
foreach inst $flops {
    lassign [net_source [[$inst findITerm CLK] getNet]] clock gates
    if {$clock ni {core_clk reg_clk}} {
        error "stitch: [$inst getName] is clocked from $clock"
    }
    dict lappend domain $clock $inst
    set at_end($inst) [expr {($clock eq "core_clk" && $gates == 1) || ($clock eq "reg_clk" && $gates == 0)}]
}

# ---------------------------------------------------------------- synchronizers

# A synchronizer's first stage is followed in its chain by its own second
# stage, which its output feeds anyway. The chain then never ends on a
# first stage, and the first stage feeds no other flop.
set second_stage {}
foreach inst $flops {
    if {![string match *_sync.first_stage* [$inst getName]]} {
        continue
    }
    set loads [[$inst findITerm QN] getNet]
    set found {}
    while {$found eq ""} {
        set next {}
        foreach iterm [$loads getITerms] {
            set load [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$load eq $inst || [$iterm isOutputSignal]} {
                continue
            }
            if {[string match SDFH* [[$load getMaster] getName]] && $pin eq "D"} {
                set found $load
            } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                set next [[$load findITerm Y] getNet]
            }
        }
        if {$found eq "" && $next eq ""} {
            error "stitch: no second stage found for [$inst getName]"
        }
        set loads $next
    }
    dict set second_stage $inst $found
}

# Units are single flops or first and second stage together.
proc chain_units {insts second_stage} {
    set seconds [dict values $second_stage]
    set units {}
    foreach inst $insts {
        if {$inst in $seconds} {
            continue
        }
        if {[dict exists $second_stage $inst]} {
            lappend units [list $inst [dict get $second_stage $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# ---------------------------------------------------------------- ordering

# Each chain runs down the left half of its stripe of the core and back up
# the right half, so both its ends lie near the test pins on the north
# edge. Within a half, rows alternate direction.
proc order_half {units descending} {
    global dbu
    set keyed {}
    foreach unit $units {
        lassign [center [lindex $unit 0]] x y
        set row [expr {int($y / (0.27 * $dbu))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 {*}[expr {$descending ? "-decreasing" : ""}] $sorted]
    lmap item $sorted { lindex $item 2 }
}

proc order_stripe {units} {
    set keyed [lsort -integer -index 0 [lmap unit $units { list [lindex [center [lindex $unit 0]] 0] $unit }]]
    set half [expr {[llength $keyed] / 2}]
    set left  [lmap item [lrange $keyed 0 [expr {$half - 1}]] { lindex $item 1 }]
    set right [lmap item [lrange $keyed $half end] { lindex $item 1 }]
    concat [order_half $left 1] [order_half $right 0]
}

# The chain starts and ends on single flops near the mean clock arrival,
# since scan_in and scan_out time against it.
proc place_ends {units} {
    global at_end
    set last [expr {[llength $units] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        set unit [lindex $units $index]
        if {[llength $unit] == 1 && $at_end([lindex $unit 0])} {
            set units [linsert [lreplace $units $index $index] 0 $unit]
            break
        }
    }
    for {set index $last} {$index > 0} {incr index -1} {
        set unit [lindex $units $index]
        if {[llength $unit] == 1 && $at_end([lindex $unit 0])} {
            set units [concat [lreplace $units $index $index] [list $unit]]
            break
        }
    }
    return $units
}

proc flatten {units} {
    set insts {}
    foreach unit $units {
        lappend insts {*}$unit
    }
    return $insts
}

# Core flops are cut into stripes of equal flop count from west to east.
set core_units [lsort -integer -index 0 [lmap unit [chain_units [dict get $domain core_clk] $second_stage] {
    list [lindex [center [lindex $unit 0]] 0] $unit
}]]
set core_flops [llength [dict get $domain core_clk]]
set chains {}
set stripe {}
set counted 0
foreach item $core_units {
    set unit [lindex $item 1]
    lappend stripe $unit
    incr counted [llength $unit]
    if {$counted >= ([llength $chains] + 1) * $core_flops / double($core_chains)} {
        lappend chains [flatten [place_ends [order_stripe $stripe]]]
        set stripe {}
    }
}
if {[llength $stripe]} {
    lappend chains [flatten [place_ends [order_stripe $stripe]]]
}
lappend chains [flatten [place_ends [order_stripe [chain_units [dict get $domain reg_clk] $second_stage]]]]
if {[llength $chains] != $core_chains + 1} {
    error "stitch: [llength $chains] chains built, [expr {$core_chains + 1}] expected"
}

# ---------------------------------------------------------------- stitching

proc place_near {inst bterm} {
    global block
    set box  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 270, ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The RTL ties each scan_out low until stitching. Those ties go, and every
# chain gets a buffer at each of its ports.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [string match scan_out* [$net getName]]} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

set buffer_master [$db findMaster $scan_buffer]
set report [open $build_dir/scan_chains_placement.txt w]
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]

    set port   [$block findBTerm "scan_in\[$k\]"]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_${k}_buffer]
    set net    [odb::dbNet_create $block scan_in_${k}_buffered]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $net
    place_near $buffer $port

    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }

    set port   [$block findBTerm "scan_out\[$k\]"]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_${k}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [$port getNet]
    place_near $buffer $port

    puts $report "chain $k length [llength $chain]"
    foreach inst $chain {
        puts $report "flop [$inst getName]"
    }
    puts "stitch: chain $k length [llength $chain], from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
close $report

# ---------------------------------------------------------------- placement

detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/5_1_stitch.odb
