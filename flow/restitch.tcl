# ------------------------------------------------------------------
# restitch.tcl: scan chains stitched again by clock leaf
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] modes.tcl]

read_db $build_dir/5_2_tree.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set_wire_rc -clock -layer M5

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

set spare_prefix spare_

# ---------------------------------------------------------------- tracing

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The port that a clock net comes from through the tree's buffers and
# clock gates, or an empty string
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan flop or scan_out buffer that a net reaches through repair
# buffers, as {flop NAME} or {port K}. Functional loads are passed over.
proc scan_successor {start} {
    set found {}
    set nets [list $start]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[regexp {^scan_out_(\d+)_buffer$} [$inst getName] -> k]} {
                lappend found [list port $k]
            } elseif {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend found [list flop [$inst getName]]
            } elseif {[is_buffer $inst] && [set output [[$inst findITerm Y] getNet]] ne "NULL"} {
                lappend nets $output
            }
        }
    }
    if {[llength $found] != 1} {
        error "restitch: net [$start getName] reaches [llength $found] scan inputs ([lrange $found 0 3])"
    }
    lindex $found 0
}

# Chain k as wired, from scan_in onwards
proc trace_chain {k} {
    global block
    set buffer [$block findInst scan_in_${k}_buffer]
    if {$buffer eq "NULL"} {
        error "restitch: scan_in_${k}_buffer not found"
    }
    set net [[$buffer findITerm Y] getNet]
    set chain {}
    while {1} {
        lassign [scan_successor $net] kind name
        if {$kind eq "port"} {
            if {$name != $k} {
                error "restitch: chain $k ends on scan_out\[$name\]"
            }
            return $chain
        }
        if {[llength $chain] > 20000} {
            error "restitch: chain $k does not reach scan_out\[$k\]"
        }
        lappend chain $name
        set net [[[$block findInst $name] findITerm QN] getNet]
    }
}

proc read_chain_list {path} {
    set chains  {}
    set lengths {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^chain (\d+) length (\d+)$} $line -> k length]} {
            dict set chains $k {}
            dict set lengths $k $length
        } elseif {[regexp {^flop (\S+)$} $line -> name] && [info exists k]} {
            dict lappend chains $k $name
        } elseif {[string trim $line] ne ""} {
            error "restitch: $path has an unparsed line: $line"
        }
    }
    close $stream
    dict for {k length} $lengths {
        if {[llength [dict get $chains $k]] != $length} {
            error "restitch: $path lists [llength [dict get $chains $k]] flops for chain $k of length $length"
        }
    }
    return $chains
}

proc compare_chains {old new label} {
    if {[dict keys $old] ne [dict keys $new]} {
        error "restitch: $label lists chains [dict keys $old], the netlist [dict keys $new]"
    }
    dict for {k names} $old {
        set traced [dict get $new $k]
        if {[llength $names] != [llength $traced]} {
            error "restitch: chain $k has [llength $traced] flops in the netlist, [llength $names] in $label"
        }
        foreach listed $names found $traced {
            if {$listed ne $found} {
                error "restitch: chain $k differs between the netlist ($found) and $label ($listed)"
            }
        }
    }
}

# ---------------------------------------------------------------- chains as stitched

set chain_count 9
set old_chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    dict set old_chains $k [trace_chain $k]
}
compare_chains [read_chain_list $build_dir/scan_chains_placement.txt] $old_chains scan_chains_placement.txt

# A spare flop whose clock pin comes from no clock port is unused and
# stays off the chains. Every other scan flop must be on one.
set scan_flops    0
set unused_spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match ${spare_prefix}* [$inst getName]] && \
        [clock_port [[$inst findITerm CLK] getNet]] ni {core_clk reg_clk}} {
        incr unused_spares
    } else {
        incr scan_flops
    }
}
puts "restitch: $unused_spares unused spare flops left out of the chains"
set chained [llength [lsort -unique [concat {*}[dict values $old_chains]]]]
if {$chained != $scan_flops} {
    error "restitch: $chained flops chained, $scan_flops scan flops placed besides $unused_spares unused spares"
}

# ---------------------------------------------------------------- clock arrivals and leaves

# Port delays count from the mean arrival, measured on the estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
estimate_parasitics -placement

foreach clock {core_clk reg_clk} {
    foreach corner {SS FF} {
        set mean($clock,$corner) [mean_clock_arrival $clock $corner]
    }
}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        set domain($name) $clock
        foreach corner {SS FF} {
            set arrival($name,$corner) [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
}

# Driver of the clock net
proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# Everything below the SRAMs' top edge lies in a channel, as the tree
# stage counts it. A leaf with one register there serves a channel branch.
set band_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
    }
}

dict for {k names} $old_chains {
    foreach name $names {
        set inst [$block findInst $name]
        if {![info exists domain($name)]} {
            error "restitch: $name has no clock arrival"
        }
        set leaf($name)     [clock_leaf $inst]
        set location($name) [center $inst]
        set chain_of($name) $k
        if {[lindex $location($name) 1] < $band_top} {
            set channel_leaf($leaf($name)) 1
        }
    }
}

dict for {k names} $old_chains {
    set clock [expr {$k < $chain_count - 1 ? "core_clk" : "reg_clk"}]
    foreach name $names {
        if {$domain($name) ne $clock} {
            error "restitch: $name in chain $k is clocked by $domain($name), not $clock"
        }
    }
}

# ---------------------------------------------------------------- synchronizers

# A first stage's output reaches its second stage's D through buffers at
# most. The two form one unit, and only the second stage may follow.
set second_stage {}
dict for {k names} $old_chains {
    foreach name $names {
        if {![string match *_sync.first_stage* $name]} {
            continue
        }
        set inst  [$block findInst $name]
        set found {}
        set nets  [list [[$inst findITerm QN] getNet]]
        while {[llength $nets] && $found eq ""} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal] || $load eq $inst} {
                    continue
                }
                if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    set found [$load getName]
                } elseif {[is_buffer $load]} {
                    lappend nets [[$load findITerm Y] getNet]
                }
            }
        }
        if {$found eq ""} {
            error "restitch: no second stage found for $name"
        }
        if {$chain_of($found) != $k} {
            error "restitch: $name is in chain $k and its second stage $found in chain $chain_of($found)"
        }
        dict set second_stage $name $found
    }
}

# ---------------------------------------------------------------- chain ends

# An end flop times scan_in or scan_out against the mean arrival of its
# clock, so it must lie as near that mean as 1.0's port registers did. It
# lies at most 20 um farther from its test pin on the north edge than the
# nearest flop of its chain. The ports count as hops from and to the mean
# arrival, so that a first flop clocked early and a last flop clocked late
# are preferred at the same cost as the hops between leaves.
set end_skew  23.6
set end_reach 20.0

# A hop costs its length in um, and each ps by which its capture clock
# arrives after its launch clock costs as much as 2 um of detour. That
# order needs fewer hold buffers on the SI pins than a shorter one.
set late_weight 2.0

set synchronizers [concat [dict keys $second_stage] [dict values $second_stage]]
foreach name [array names chain_of] {
    set clock $domain($name)
    set eligible($name) [expr {
        $name ni $synchronizers && ![string match *_sync.* $name] &&
        abs($arrival($name,SS) - $mean($clock,SS)) <= $end_skew &&
        abs($arrival($name,FF) - $mean($clock,FF)) <= $end_skew &&
        [lindex $location($name) 1] >= $band_top && ![info exists channel_leaf($leaf($name))]}]
}

proc port_center {name} {
    global block
    set box [[$block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc chain_end {names pin skip} {
    global eligible location arrival domain mean end_reach late_weight dbu
    set point [port_center $pin]
    set reach [expr {[tcl::mathfunc::min {*}[lmap name $names { distance $location($name) $point }]] \
        + $end_reach * $dbu}]
    set best ""
    foreach name $names {
        set span [distance $location($name) $point]
        if {!$eligible($name) || $name in $skip || $span > $reach} {
            continue
        }
        set late 0.0
        foreach corner {SS FF} {
            set offset [expr {$arrival($name,$corner) - $mean($domain($name),$corner)}]
            set late [expr {max($late, [string match scan_in* $pin] ? $offset : -$offset)}]
        }
        set cost [expr {$span / double($dbu) + $late_weight * $late}]
        if {$best eq "" || $cost < $best_cost} {
            set best $name
            set best_cost $cost
        }
    }
    return $best
}

# ---------------------------------------------------------------- ordering

proc hop_cost {from to} {
    global node_location node_arrival late_weight dbu
    set late 0.0
    foreach corner {SS FF} {
        set late [expr {max($late, [dict get $node_arrival $to $corner] - [dict get $node_arrival $from $corner])}]
    }
    expr {[distance [dict get $node_location $from] [dict get $node_location $to]] / double($dbu) + $late_weight * $late}
}

# A path from the first node to the last through all others, built by
# nearest neighbour and improved by reversing and moving sections.
proc tour {nodes} {
    set first [lindex $nodes 0]
    set last  [lindex $nodes end]
    set path  [list $first]
    set open  [lrange $nodes 1 end-1]
    foreach a $nodes {
        foreach b $nodes {
            if {$a ne $b} {
                set cost($a,$b) [hop_cost $a $b]
            }
        }
    }
    while {[llength $open]} {
        set here [lindex $path end]
        set best [lindex $open 0]
        foreach node $open {
            if {$cost($here,$node) < $cost($here,$best)} {
                set best $node
            }
        }
        lappend path $best
        set open [lsearch -all -inline -exact -not $open $best]
    }
    lappend path $last

    set count [llength $path]
    for {set pass 0} {$pass < 1000} {incr pass} {
        set improved 0

        # Reversal of path[i..j]
        set forward  {0.0}
        set backward {0.0}
        for {set m 1} {$m < $count} {incr m} {
            set a [lindex $path [expr {$m - 1}]]
            set b [lindex $path $m]
            lappend forward  [expr {[lindex $forward end] + $cost($a,$b)}]
            lappend backward [expr {[lindex $backward end] + $cost($b,$a)}]
        }
        for {set i 1} {$i < $count - 2 && !$improved} {incr i} {
            set before [lindex $path [expr {$i - 1}]]
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set after [lindex $path [expr {$j + 1}]]
                set old [expr {[lindex $forward [expr {$j + 1}]] - [lindex $forward [expr {$i - 1}]]}]
                set new [expr {$cost($before,[lindex $path $j]) + [lindex $backward $j] - [lindex $backward $i] \
                    + $cost([lindex $path $i],$after)}]
                if {$new < $old - 1e-6} {
                    set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set improved 1
                    break
                }
            }
        }
        if {$improved} {
            continue
        }

        # Move of path[i] between path[j] and path[j+1]
        for {set i 1} {$i < $count - 1 && !$improved} {incr i} {
            set node [lindex $path $i]
            set a [lindex $path [expr {$i - 1}]]
            set b [lindex $path [expr {$i + 1}]]
            set gain [expr {$cost($a,$node) + $cost($node,$b) - $cost($a,$b)}]
            set rest [lreplace $path $i $i]
            for {set j 0} {$j < $count - 2} {incr j} {
                set c [lindex $rest $j]
                set d [lindex $rest [expr {$j + 1}]]
                if {$cost($c,$node) + $cost($node,$d) - $cost($c,$d) < $gain - 1e-6} {
                    set path [linsert $rest [expr {$j + 1}] $node]
                    set improved 1
                    break
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $path
}

proc unit_nodes {units} {
    global node_location node_arrival location arrival
    foreach unit $units {
        dict set node_location $unit $location([lindex $unit 0])
        foreach corner {SS FF} {
            dict set node_arrival $unit $corner $arrival([lindex $unit 0],$corner)
        }
    }
}

# Flops are grouped into units, and the units of one chain by leaf. The
# leaves are toured from the first flop to the last. Within a leaf, units
# run from the one nearest the previous flop to the one nearest the next
# leaf.
set new_chains {}
dict for {k names} $old_chains {
    set units {}
    foreach name $names {
        if {$name in [dict values $second_stage]} {
            continue
        }
        if {[dict exists $second_stage $name]} {
            lappend units [list $name [dict get $second_stage $name]]
        } else {
            lappend units [list $name]
        }
    }

    # Ends
    set first [chain_end $names "scan_in\[$k\]" {}]
    set last  [chain_end $names "scan_out\[$k\]" [list $first]]
    if {$first eq "" || $last eq ""} {
        error "restitch: chain $k has no single flop within $end_skew ps of the mean arrival of\
            $domain([lindex $names 0]) at SS and FF, outside the channels and within $end_reach um\
            of its nearest flop to the test pins, to end it"
    }

    # Leaf tour
    set start [list $first]
    set end   [list $last]
    set node_location {}
    set node_arrival  {}
    set groups {}
    foreach unit $units {
        if {$unit ne $start && $unit ne $end} {
            dict lappend groups $leaf([lindex $unit 0]) $unit
        }
    }
    dict for {name members} $groups {
        set x 0.0
        set y 0.0
        set sums {SS 0.0 FF 0.0}
        set flops [concat {*}$members]
        foreach flop $flops {
            lassign $location($flop) fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
            foreach corner {SS FF} {
                dict set sums $corner [expr {[dict get $sums $corner] + $arrival($flop,$corner)}]
            }
        }
        set size [llength $flops]
        dict set node_location leaf:$name [list [expr {$x / $size}] [expr {$y / $size}]]
        dict for {corner sum} $sums {
            dict set node_arrival leaf:$name $corner [expr {$sum / $size}]
        }
    }
    unit_nodes [list $start $end]
    set leaf_order [tour [concat [list $start] [lmap name [dict keys $groups] { string cat leaf:$name }] [list $end]]]
    set leaf_location $node_location

    # Units within each leaf
    set order [list $start]
    for {set index 1} {$index < [llength $leaf_order] - 1} {incr index} {
        set members [dict get $groups [string range [lindex $leaf_order $index] 5 end]]
        set previous $location([lindex $order end end])
        set next     [dict get $leaf_location [lindex $leaf_order [expr {$index + 1}]]]
        set entry [lindex [lsort -real -index 0 [lmap unit $members {
            list [distance $location([lindex $unit 0]) $previous] $unit }]] 0 1]
        set rest [lsearch -all -inline -exact -not $members $entry]
        if {[llength $rest]} {
            set exit [lindex [lsort -real -index 0 [lmap unit $rest {
                list [distance $location([lindex $unit end]) $next] $unit }]] 0 1]
            set node_location {}
            set node_arrival  {}
            unit_nodes $members
            lappend order {*}[tour [concat [list $entry] [lsearch -all -inline -exact -not $rest $exit] [list $exit]]]
        } else {
            lappend order $entry
        }
    }
    lappend order $end
    dict set new_chains $k [concat {*}$order]

    # Membership and synchronizer pairs
    set chain [dict get $new_chains $k]
    if {[lsort $chain] ne [lsort $names]} {
        error "restitch: chain $k lost or gained flops in ordering"
    }
    dict for {stage following} $second_stage {
        set index [lsearch -exact $chain $stage]
        if {$index >= 0 && [lindex $chain [expr {$index + 1}]] ne $following} {
            error "restitch: $stage is not followed by its second stage in chain $k"
        }
    }
}

# ---------------------------------------------------------------- figures

# SI wire is the sum of pin-to-pin distances from scan_in's buffer through
# the chain to scan_out's buffer, on placed locations. A hop is a step from
# one leaf to another, and it is late where the capture clock arrives after
# the launch clock at FF.
proc chain_figures {k names} {
    global leaf location arrival domain mean block
    set leaves [llength [lsort -unique [lmap name $names { set leaf($name) }]]]
    set hops  0
    set late  0
    set worst 0.0
    set wire [distance [center [$block findInst scan_in_${k}_buffer]] $location([lindex $names 0])]
    set wire [expr {$wire + [distance $location([lindex $names end]) [center [$block findInst scan_out_${k}_buffer]]]}]
    foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
        set wire [expr {$wire + [distance $location($from) $location($to)]}]
        if {$leaf($from) eq $leaf($to)} {
            continue
        }
        incr hops
        set rise [expr {$arrival($to,FF) - $arrival($from,FF)}]
        if {$rise > 0} {
            incr late
            set worst [expr {max($worst, $rise)}]
        }
    }
    set ends {}
    foreach name [list [lindex $names 0] [lindex $names end]] {
        set clock $domain($name)
        lappend ends [format "%s at SS %+.1f FF %+.1f ps" $name \
            [expr {$arrival($name,SS) - $mean($clock,SS)}] [expr {$arrival($name,FF) - $mean($clock,FF)}]]
    }
    list [llength $names] $leaves $hops $late $worst [expr {$wire / 1000.0}] $ends
}

set figures {}
foreach {order chains} [list placement $old_chains leaf $new_chains] {
    set label  [format "restitch: %-9s order" $order]
    set totals {0 0 0 0 0.0 0.0}
    dict for {k names} $chains {
        set values [chain_figures $k $names]
        lappend figures [format "%s chain %d  %4d flops %3d leaves %4d hops %4d late at FF (worst %4.1f ps)  SI wire %5.0f um" \
            $label $k {*}[lrange $values 0 5]]
        lassign [lindex $values 6] from to
        lappend figures "$label chain $k  first $from"
        lappend figures "$label chain $k  last  $to"
        set totals [lmap total $totals value [lrange $values 0 5] index {0 1 2 3 4 5} {
            expr {$index == 4 ? max($total, $value) : $total + $value}
        }]
    }
    lappend figures [format "%s total    %4d flops %3d leaves %4d hops %4d late at FF (worst %4.1f ps)  SI wire %5.0f um" \
        $label {*}$totals]
}

# ---------------------------------------------------------------- stitching

dict for {k names} $new_chains {
    set net [[[$block findInst scan_in_${k}_buffer] findITerm Y] getNet]
    foreach name $names {
        set si [[$block findInst $name] findITerm SI]
        $si disconnect
        $si connect $net
        set net [[[$block findInst $name] findITerm QN] getNet]
    }
    set input [[$block findInst scan_out_${k}_buffer] findITerm A]
    $input disconnect
    $input connect $net
}

# ---------------------------------------------------------------- unloaded buffers

# The repair before the tree buffered some of the old SI wires. Those
# buffers now drive nothing, and removing one can unload the one before it.
# Spare buffers and inverters drive nothing either, and they stay.
set removed 0
while {1} {
    set unloaded {}
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [string match ${spare_prefix}* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1)} {
            lappend unloaded $inst
        }
    }
    if {![llength $unloaded]} {
        break
    }
    foreach inst $unloaded {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    incr removed [llength $unloaded]
}
puts "restitch: $removed unloaded buffers and inverters removed"

# ---------------------------------------------------------------- chain list

set report [open $build_dir/scan_chains.txt w]
dict for {k names} $new_chains {
    puts $report "chain $k length [llength $names]"
    foreach name $names {
        puts $report "flop $name"
    }
}
close $report

# ---------------------------------------------------------------- SI wires

estimate_parasitics -placement
open_shift_paths
repair_design -slew_margin 15
close_shift_paths

detailed_placement
check_placement -verbose
global_connect

# The netlist after repair must shift through the list just written.
set traced {}
for {set k 0} {$k < $chain_count} {incr k} {
    dict set traced $k [trace_chain $k]
}
compare_chains [read_chain_list $build_dir/scan_chains.txt] $traced scan_chains.txt

# ---------------------------------------------------------------- report

set stream [open $reports/restitch_chains.txt w]
foreach line $figures {
    puts $line
    puts $stream $line
}
for {set k 0} {$k < $chain_count} {incr k} {
    foreach side {in out} {
        set span [distance [center [$block findInst scan_${side}_${k}_buffer]] [port_center "scan_${side}\[$k\]"]]
        set line [format "restitch: scan_${side}_${k}_buffer %.1f um from its port" [expr {$span / double($dbu)}]]
        puts $line
        puts $stream $line
    }
}
close $stream

write_db $build_dir/5_2_restitch.odb
