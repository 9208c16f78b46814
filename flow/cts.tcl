# ------------------------------------------------------------------
# cts.tcl: clock tree with channel branches
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] modes.tcl]

read_db $build_dir/5_1_stitch.odb
source [file join [file dirname [info script]] corners.tcl]
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source [file join [file dirname [info script]] parasitics.tcl]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build_dir/reports
file mkdir $reports
file delete $reports/cts_summary.txt

# ---------------------------------------------------------------- SRAM clock pins

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers that talk to them. Their clock pins are taken
# off the net here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [$pin getNet]]
        $pin disconnect
    }
}

# ---------------------------------------------------------------- clock gates by region

# Synthesis gives one clock gate to each enable, and some enables cover
# registers both in the logic band and in the channels between SRAM pairs.
# The clock wire between them detours over the macros, which the tree
# builder's estimate does not see (a 13-flop gate reached 770 ps against a
# mean of 410 after global routing). Such a gate is cloned, one copy for
# each region, each placed among its own registers.
set band_top 0
set sram_boxes {}
foreach pair $srams {
    set box [[lindex $pair 0] getBBox]
    lappend sram_boxes $box
    set band_top [expr {max($band_top, [$box yMax])}]
}

proc sink_region {inst} {
    global band_top sram_boxes
    lassign [center $inst] x y
    if {$y >= $band_top} {
        return logic
    }
    set left 0
    foreach box $sram_boxes {
        if {[$box xMax] <= $x} {
            incr left
        }
    }
    return channel$left
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [[[$gate findITerm CLK] getNet] getBTerms] ne ""} {
        continue
    }
    set groups {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend groups [sink_region [$iterm getInst]] $iterm
        }
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {region sinks} $groups { list $region [llength $sinks] }]]] 0]
    dict for {region sinks} $groups {
        if {$region eq $largest} {
            continue
        }
        set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
        set net   [odb::dbNet_create $block [$gate getName]_${region}_clock]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
            lassign [center [$iterm getInst]] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $clone setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "cts: $clones clock gates cloned by region"

# ---------------------------------------------------------------- channel branches

# The bank registers sit in the 12 um channel between the two SRAMs of a
# pair. Left to the builder, one gate-tree net fed leaf buffers deep in two
# channels and 350 ps came out at its far end after global routing. Each
# channel therefore gets a branch of its own from its top: the root net's
# registers there hang on a BUFx12f at the channel top, and every clock
# gate whose registers all lie in the channel moves to the top, so that its
# own branch runs down the channel. The gates stay on the root net, since
# one level deeper the builder's balancing added 138 delay buffers.
set dbu [$block getDbUnitsPerMicron]
set macro_edges [lsort -integer -index 0 [lmap box $sram_boxes { list [$box xMin] [$box xMax] }]]
set channels {}
foreach left [lrange $macro_edges 0 end-1] right [lrange $macro_edges 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > $sram_channel * $dbu / 2} {
        lappend channels [list [lindex $left 1] [lindex $right 0]]
    }
}
if {[llength $channels] != 4} {
    error "cts: [llength $channels] channels between SRAM pairs found, 4 expected"
}

proc channel_of {inst} {
    global channels band_top
    lassign [center $inst] x y
    if {$y >= $band_top} {
        return -1
    }
    set index 0
    foreach channel $channels {
        lassign $channel x0 x1
        if {$x > $x0 && $x < $x1} {
            return $index
        }
        incr index
    }
    return -1
}

set root_gate [$block findInst u_clock_ctrl.u_root_gate.u_icg]
set root_net  [[$root_gate findITerm GCLK] getNet]
set channel_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set channel_gates {}
set index 0
foreach channel $channels {
    lassign $channel x0 x1
    set top_x [expr {($x0 + $x1) / 2}]
    set top_y [expr {$band_top + round($sram_halo_y * $dbu)}]

    set registers {}
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [channel_of $inst] == $index} {
            lappend registers $iterm
        }
    }
    set buffer [odb::dbInst_create $block $channel_master channel_clock_buffer_$index]
    set net    [odb::dbNet_create $block channel_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$top_x - [$channel_master getWidth] / 2}] $top_y
    $buffer setPlacementStatus PLACED

    set gates {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]] || $gate eq $root_gate} {
            continue
        }
        set inside 1
        set loads 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
                if {[channel_of [$iterm getInst]] != $index} {
                    set inside 0
                }
            }
        }
        if {$inside && $loads} {
            lappend gates $gate
            lappend channel_gates $gate
        }
    }

    # Stacked on one point, the legalizer pushed such gates up to 23 um down
    # the channel. They are laid out in a small grid in the band instead.
    set column_pitch [expr {2 * $dbu}]
    set row_pitch    [expr {round(0.54 * $dbu)}]
    set slot 0
    foreach gate $gates {
        set x [expr {$top_x + round(($slot % 6 - 2.5) * $column_pitch)}]
        set y [expr {$top_y + ($slot / 6) * $row_pitch}]
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
        $gate setPlacementStatus PLACED
        incr slot
    }
    puts "cts: channel $index, [llength $registers] root-net registers on [$buffer getName],\
        [llength $gates] clock gates moved to its top"
    incr index
}

# The gates come from synthesis in RVT, whose delay grows from FF to SS
# faster than that of the SLVT tree buffers, so a tree balanced at one
# corner drifts at the other and hold repair pays for it. SLVT gates of the
# next drive track the tree buffers.
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
    }
}

# The scan chains and the cloned gates brought new loads and wires since
# placement's repair. The slew margin covers the difference between these
# estimates and the extracted wires.
estimate_parasitics -placement
open_shift_paths
repair_design -slew_margin 15
close_shift_paths
detailed_placement

# ---------------------------------------------------------------- tree

# The platform estimates clock wires at 51 ohm/um. The tree's upper nets
# are routed on M4 to M7, and it is built for M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# SLVT clock buffers take about 50 ps off the insertion delay at SS, which
# the enables of the clock gates need. They are a few hundred cells.
# Leaf clusters stay within 20 um, so that none spans two channels between
# SRAM pairs, whose leaf wire would detour over the macros. Global routing
# lengthens the long nets between the clock gates well beyond the
# builder's estimate (one branch came out 210 ps late), so those nets get
# a buffer every 30 um. The builder's dummy loads are left out, since with
# two corners loaded it finds no layout for them (CTS-0118).
#
# The builder moves each clock gate to the centre of its registers, which
# would take the channel gates back down the channels. They are held in
# place while it runs.
foreach gate $channel_gates {
    $gate setPlacementStatus FIRM
}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_max_diameter 20 -distance_between_buffers 30 \
    -repair_clock_nets -dont_use_dummy_load
foreach gate $channel_gates {
    $gate setPlacementStatus PLACED
}

# ---------------------------------------------------------------- constraints on the built tree

# Port delays now count from the mean arrival at the registers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
estimate_parasitics -placement

# ---------------------------------------------------------------- branch balance

# The tree builder balances its branches with chains of delay buffers,
# coarsely: the registers right below the root gate come out about 25 ps
# later than those below a second gate, and the free-running flops about
# 30 ps later than the mean. Buffers of those chains are removed while that
# brings the branches nearer, at SS. The wake register takes a port, so its
# branch must sit at the mean.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Gates between a clock net and the port, and the single-load buffers on
# the way, which are the delay chains.
proc clock_path {net} {
    set gates 0
    set chain {}
    while {[set driver [clock_driver $net]] ne ""} {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
            set net [[$driver findITerm CLK] getNet]
        } else {
            if {[llength [[[$driver findITerm Y] getNet] getITerms]] == 2} {
                lappend chain [$driver getName]
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    list $gates $chain
}

proc branch_means {} {
    global block
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        set gates [lindex [clock_path $net] 0]
        dict incr counts $gates
        if {![dict exists $sums $gates]} {
            dict set sums $gates 0.0
        }
        dict set sums $gates [expr {[dict get $sums $gates] + [dict get $corners SS]}]
    }
    dict map {gates sum} $sums { expr {[sta::time_sta_ui $sum] / [dict get $counts $gates]} }
}

proc trim_chain {chain offset_command} {
    set offset [uplevel #0 $offset_command]
    foreach name $chain {
        if {$offset < 10} {
            break
        }
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            error "cts: delay buffer $name not found"
        }
        remove_buffers $cell
        estimate_parasitics -placement
        set offset [uplevel #0 $offset_command]
    }
    return $offset
}

proc direct_offset {} {
    set means [branch_means]
    expr {[dict get $means 1] - [dict get $means 2]}
}

# The mean is taken first, since it brings the timing up to date.
proc free_offset {} {
    set mean  [mean_clock_arrival core_clk SS]
    set pin   [get_pins {u_clock_ctrl.wake$_SDFF_PP0_/CLK}]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    expr {[sta::time_sta_ui [dict get $times core_clk SS]] - $mean}
}

# Spare flops are clocked by their tie cell, so they are passed over.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
        && [channel_of $inst] < 0} {
        lassign [clock_path [[$inst findITerm CLK] getNet]] gates chain
        if {$gates == 1} {
            set direct_chain $chain
            break
        }
    }
}
set wake_chain [lindex [clock_path [[$block findITerm {u_clock_ctrl.wake$_SDFF_PP0_/CLK}] getNet]] 1]

set offset [trim_chain $direct_chain direct_offset]
puts [format "cts: registers below the root gate %.1f ps after those below a second gate at SS" $offset]
set offset [trim_chain $wake_chain free_offset]
puts [format "cts: free-running branch %.1f ps from the mean arrival at SS" $offset]
# ---------------------------------------------------------------- SRAMs on the register tree

# Each SRAM gets a buffer of its own beside its clock pin, so that its
# 25 fF pin loads no leaf net. The SRAM should be clocked ahead of the
# registers that drive its inputs, which eases the 50 ps hold of those
# inputs. Taken by place, one level above the leaf buffer nearest the pin,
# the SRAM came out up to 50 ps after those registers at FF in banks 1 of
# both stores, and 13 ps later with spare cells than without, since the
# builder's delay chains ahead of a channel branch shift with small changes
# of placement. The level is therefore chosen by measured arrival at FF,
# where hold binds: of the nets from the nearest leaf's input up the
# buffers to the gate that drives the branch, the one that clocks the SRAM
# earliest, but not before the earliest register at either corner, so that
# the clock's skew over all its sinks stays that of the registers. A
# higher net arrives earlier but lies farther away, and the wire to the
# SRAM's buffer can take the gain back, so each net is measured. Setup into
# the SRAM inputs has several hundred ps in hand, and the read paths gain
# what the clock pin moves ahead.
proc leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
            lappend nets $output
        }
    }
    return [lsort -unique $leaves]
}

# The nets from the leaf's input up the buffers to the branch's gate, the
# latest first
proc leaf_ancestors {leaf} {
    set nets {}
    set net [[$leaf findITerm A] getNet]
    while {1} {
        lappend nets $net
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $nets
}

# Clock pins of the registers that drive the SRAM's inputs, directly or
# through buffers and inverters
proc sram_input_registers {sram} {
    set clocks {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        for {set depth 0} {$depth < 4} {incr depth} {
            set driver [clock_driver $net]
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend clocks [get_full_name [get_pins -of_objects [get_cells [$driver getName]] -filter "name == CLK"]]
                break
            }
            if {![regexp {^(INV|BUF)} $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return [lsort -unique $clocks]
}

# Arrival at a pin at a corner, in ps; the timing must be up to date
proc arrival_at {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk $corner]} {
        error "cts: [get_full_name $pin] has no core_clk arrival at $corner"
    }
    sta::time_sta_ui [dict get $times core_clk $corner]
}

proc arrival_ff {pin} {
    arrival_at $pin FF
}

# The earliest register at each corner, below which an SRAM would widen
# the clock's skew
sta::worst_slack_cmd max
set earliest {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict for {corner time} $corners {
        set time [sta::time_sta_ui $time]
        if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} {
            dict set earliest $corner $time
        }
    }
}
set searches {}
set sram_index 0
foreach pair $srams {
    lassign $pair sram root
    set pin   [[$sram findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach leaf [leaf_buffers $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }

    set registers [sram_input_registers $sram]
    if {![llength $registers]} {
        error "cts: no input register of [$sram getName] found"
    }
    set sum 0.0
    foreach register $registers {
        set sum [expr {$sum + [arrival_ff [get_pins $register]]}]
    }
    set mean [expr {$sum / [llength $registers]}]

    set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$sram_index]
    set net    [odb::dbNet_create $block sram_clock_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    set core [$block getCoreArea]
    $buffer setLocation [expr {min($pin_x, [$core xMax] - 2000)}] [expr {min($pin_y + 3000, [$core yMax] - 270)}]
    $buffer setPlacementStatus PLACED

    set candidates [leaf_ancestors $nearest]
    dict set searches $sram_index [dict create sram $sram buffer $buffer registers [llength $registers] \
        mean $mean candidates $candidates \
        pin [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"]]
    incr sram_index
}

# Step k connects every SRAM whose list is long enough to its k-th net and
# takes one timing update, so the eight lists are measured side by side.
set steps 0
set measured {}
dict for {index search} $searches {
    set steps [expr {max($steps, [llength [dict get $search candidates]])}]
}
for {set step 0} {$step < $steps} {incr step} {
    dict for {index search} $searches {
        if {$step < [llength [dict get $search candidates]]} {
            set input [[dict get $search buffer] findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [lindex [dict get $search candidates] $step]
        }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {index search} $searches {
        if {$step < [llength [dict get $search candidates]]} {
            dict set measured $index $step [list [arrival_ff [dict get $search pin]] [arrival_at [dict get $search pin] SS]]
        }
    }
}

# The net that clocks the SRAM earliest at FF, but no earlier than the
# earliest register at either corner, is taken; if every net is earlier,
# the latest is. The lists were measured with the other SRAMs on nets of
# the same step, so the choice is timed again with every SRAM on its own
# net, and a net that then clocks its SRAM too early is passed over.
proc choose_tap {steps excluded} {
    global earliest
    set choice -1
    set fallback -1
    dict for {step times} $steps {
        if {$step in $excluded} {
            continue
        }
        lassign $times ff ss
        if {$fallback < 0 || $ff > [lindex [dict get $steps $fallback] 0]} {
            set fallback $step
        }
        if {$ff >= [dict get $earliest FF] && $ss >= [dict get $earliest SS]
            && ($choice < 0 || $ff < [lindex [dict get $steps $choice] 0])} {
            set choice $step
        }
    }
    expr {$choice < 0 ? $fallback : $choice}
}

dict for {index search} $searches {
    dict set searches $index excluded {}
    dict set searches $index arrivals [lmap times [dict values [dict get $measured $index]] { lindex $times 0 }]
}
for {set round 0} {$round < 10} {incr round} {
    dict for {index search} $searches {
        set choice [choose_tap [dict get $measured $index] [dict get $search excluded]]
        dict set searches $index choice $choice
        set input [[dict get $search buffer] findITerm A]
        $input disconnect
        $input connect [lindex [dict get $search candidates] $choice]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set early 0
    dict for {index search} $searches {
        set pin [dict get $search pin]
        if {([arrival_ff $pin] < [dict get $earliest FF] || [arrival_at $pin SS] < [dict get $earliest SS])
            && [llength [dict get $search excluded]] < [dict size [dict get $measured $index]] - 1} {
            dict set searches $index excluded [concat [dict get $search excluded] [dict get $search choice]]
            incr early
        }
    }
    if {!$early} {
        break
    }
}

dict for {index search} $searches {
    set choice [dict get $search choice]
    set tap [lindex [dict get $search candidates] $choice]
    set arrival [arrival_ff [dict get $search pin]]
    puts [format "cts: %s clocked from %s, level %d of %d above its nearest leaf (%s ps), %.1f ps after the mean of its %d input registers at FF" \
        [[dict get $search sram] getName] [$tap getName] [expr {$choice + 1}] [llength [dict get $search candidates]] \
        [join [lmap value [dict get $search arrivals] { format %.1f $value }] /] \
        [expr {$arrival - [dict get $search mean]}] [dict get $search registers]]
}

detailed_placement
estimate_parasitics -placement

report_stage_summary cts_tree $reports/cts_summary.txt

check_placement -verbose
global_connect
report_cell_usage -file $reports/cts_tree_cells.txt

write_db $build_dir/5_2_tree.odb
