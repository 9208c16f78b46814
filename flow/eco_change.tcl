# ------------------------------------------------------------------
# eco_change.tcl: STOP_ON_ERROR mapped onto the base's spare cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set base_dir $::env(BASE_DIR)
read_db $base_dir/final/ofd.odb
set block [ord::get_db_block]
set work  $build_dir/eco_route/change
file mkdir $work $build_dir/reports

# ---------------------------------------------------------------- netlist access

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_change: cell $name not found"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_change: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# The cell that drives a net, which must be of the master pattern given
proc driver {net pattern} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match $pattern [[$inst getMaster] getName]]} {
                error "eco_change: [$net getName] is driven by [[$inst getMaster] getName], not $pattern"
            }
            return $inst
        }
    }
    error "eco_change: [$net getName] has no driving cell"
}

# ---------------------------------------------------------------- spares

# A spare is free while every input and output pin is on its cluster's tie
# net or open. The nearest free spare of a kind is taken for each gate.
set changed_nets {}
set used {}

proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ![string match spare_*_tie [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc take_spare {kind near} {
    global used
    set x [expr {([[$near getBBox] xMin] + [[$near getBBox] xMax]) / 2}]
    set y [expr {([[$near getBBox] yMin] + [[$near getBBox] yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\\d+_${kind}(_\\d+)?\$" $name] || [dict exists $used $name] || ![free_spare $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_change: no free spare $kind is left"
    }
    dict set used [$best getName] [list $kind [$near getName] [expr {$best_distance / 1000.0}]]
    return $best
}

proc touch {net} {
    global changed_nets
    dict set changed_nets [$net getName] $net
}

# Spare gates and their tie nets are dont_touch, which is lifted for the
# edit alone.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

# A gate: kind, the cell it sits next to, its output net and inputs by pin
proc gate {kind near output inputs} {
    set inst [take_spare $kind $near]
    foreach {pin net} $inputs {
        connect $inst $pin [local_copy $net $inst]
    }
    connect $inst Y $output
    return $inst
}

# ---------------------------------------------------------------- local copies

# A net that gains a pin is routed again. Where its wires reach above the
# ECO's top layer, a buffered copy of the same signal nearby whose wires do
# not is taken instead, so that the upper layers stay as they are.
set top_layer  $::env(ECO_TOP_LAYER)
set top_level  [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]

proc buffer_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
                return [pin_net $inst A]
            }
        }
    }
    return NULL
}

proc buffered_copies {net} {
    set root $net
    while {[set up [buffer_input $root]] ne "NULL"} {
        set root $up
    }
    set copies [list $root]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]} {
                lappend copies [pin_net $inst Y]
            }
        }
    }
    return $copies
}

proc pin_distance {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# The copy nearest the cell, among those that drive a pin of the given
# name (CLK for a clock leaf), or the net itself
proc local_copy {net near {pin ""}} {
    global top_level copies_taken
    if {[wire_top $net] <= $top_level} {
        return $net
    }
    set box [$near getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best NULL
    set best_distance {}
    foreach copy [buffered_copies $net] {
        if {[wire_top $copy] > $top_level || [$copy getSigType] ne [$net getSigType]} {
            continue
        }
        if {$pin ne "" && ![llength [lmap iterm [$copy getITerms] {
                if {[[$iterm getMTerm] getName] eq $pin} { set iterm } else { continue } }]]} {
            continue
        }
        set distance [pin_distance $copy $x $y]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        puts "eco_change: no copy of [$net getName] below $::top_layer, so its wires above are routed again"
        lappend copies_taken [list [$net getName] [$net getName] above]
        return $net
    }
    lappend copies_taken [list [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
    return $best
}
set copies_taken {}

# ---------------------------------------------------------------- base registers

set enable_flop  [find_inst {enable$_SDFFE_PP0P_}]
set error_flop   [find_inst {framing_error$_SDFF_PP0_}]
set write_flop   [find_inst {u_reg_port.write_data\[1\]$_DFFE_PP_}]
set read_flop    [find_inst {read_data\[2\]$_SDFFCE_PP0P_}]
set read_1_flop  [find_inst {read_data\[1\]$_SDFFCE_PP0P_}]

# ENABLE's next state is OA211 (write data 0 or no CTRL write, CTRL write
# or ENABLE, no reset). Its NAND input carries the CTRL decode.
set enable_next  [driver [pin_net $enable_flop D] OA211x*]
set no_reset     [pin_net $enable_next C]
set no_ctrl_write [pin_net $enable_next A2]
set ctrl_write_gate [driver $no_ctrl_write NAND2x*]
set ctrl_select  [pin_net $ctrl_write_gate A]
set error_n      [pin_net $error_flop QN]

# The held write data bit 1 loads on start (AO21 of the port's buffer and
# start, or the held value).
set write_next   [driver [pin_net $write_flop D] AO21x*]
set start        [pin_net $write_next A2]

# A read performed is the first input of read data bit 1's AND2.
set read_1_next  [driver [pin_net $read_1_flop D] AND2x*]
set read_perform [pin_net $read_1_next A]
set read_2_old   [pin_net $read_flop D]

set data_port [$block findBTerm {reg_wdata[2]}]
if {$data_port eq "NULL"} {
    error "eco_change: port reg_wdata\[2\] not found"
}
set data_port_net [$data_port getNet]
if {$data_port_net eq "NULL"} {
    set data_port_net [odb::dbNet_create $block {reg_wdata[2]}]
    $data_port connect $data_port_net
}
touch $data_port_net

# ---------------------------------------------------------------- new registers

# Used spares keep their names. The scan flop has QN only, so a spare
# inverter after each new flop drives a net with the register's RTL name
# and value, by which the checks find it; the logic reads the QN nets.
# Named directly, the QN nets carried the inverse, and the sign-off rtl
# check of run tr-1.2b found the two registers and the two that read them
# different from the RTL (runs/trial-1.2.rst, section 8).
set data_flop [take_spare flop $write_flop]
set stop_flop [take_spare flop $enable_flop]
set data_q_n  [new_net eco_write_data_2_n]
set stop_q_n  [new_net eco_stop_on_error_n]
connect $data_flop QN $data_q_n
connect $stop_flop QN $stop_q_n
gate inv $write_flop  [new_net {u_reg_port.write_data\[2\]}] [list A $data_q_n]
gate inv $enable_flop [new_net {u_regs.stop_on_error}] [list A $stop_q_n]

# Write data bit 2, held on reg_clk like bit 1
set data_in   [new_net eco_write_data_2_in]
set data_hold [new_net eco_write_data_2_hold]
set data_next [new_net eco_write_data_2_next]
gate buf  $write_flop $data_in   [list A $data_port_net]
gate nor2 $write_flop $data_hold [list A $start B $data_q_n]
gate ao22 $write_flop $data_next [list A1 $start A2 $data_in B1 $data_hold B2 $data_hold]
connect $data_flop D   $data_next
connect $data_flop CLK [local_copy [pin_net $write_flop CLK] $data_flop CLK]

# STOP_ON_ERROR, loaded by a CTRL write and cleared by reset, on CTRL's
# gated clock. The AO22 gives the inverted next value from the QN outputs.
set ctrl_write [new_net eco_ctrl_write]
set reset      [new_net eco_reset]
set stop_hold_n [new_net eco_stop_on_error_mux_n]
set stop_next  [new_net eco_stop_on_error_next]
gate inv  $enable_flop $ctrl_write  [list A $no_ctrl_write]
gate inv  $enable_flop $reset       [list A $no_reset]
gate ao22 $enable_flop $stop_hold_n [list A1 $ctrl_write A2 $data_q_n B1 $no_ctrl_write B2 $stop_q_n]
gate nor2 $enable_flop $stop_next   [list A $stop_hold_n B $reset]
connect $stop_flop D   $stop_next
connect $stop_flop CLK [local_copy [pin_net $enable_flop CLK] $stop_flop CLK]

# ENABLE: the reset input of its OA211 also takes the error stop.
set stop_n      [new_net eco_error_stop_n]
set enable_keep [new_net eco_enable_keep]
gate oai21 $enable_flop $stop_n      [list A1 $stop_q_n A2 $error_n B $no_reset]
gate inv   $enable_flop $enable_keep [list A $stop_n]
connect $enable_next C $enable_keep

# Read-back of CTRL bit 2, ORed into read data bit 2
set ctrl_read_n [new_net eco_ctrl_read_n]
set stop_read   [new_net eco_stop_on_error_read]
set read_2_n    [new_net eco_read_data_2_n]
set read_2_next [new_net eco_read_data_2_next]
gate nand2 $read_flop $ctrl_read_n [list A $read_perform B $ctrl_select]
gate nor2  $read_flop $stop_read   [list A $ctrl_read_n B $stop_q_n]
gate nor2  $read_flop $read_2_n    [list A $read_2_old B $stop_read]
gate inv   $read_flop $read_2_next [list A $read_2_n]
connect $read_flop D $read_2_next

# ---------------------------------------------------------------- scan

# Each new flop goes into a chain of its clock just ahead of the nearest
# flop of that clock whose SI wires stay below the top layer, and takes
# that flop's scan enable.
set chain_file $base_dir/scan_chains.txt
set stream [open $chain_file]
set chain_text [read $stream]
close $stream

proc chain_neighbour {flop} {
    global top_level chain_text
    set clocks [buffered_copies [pin_net $flop CLK]]
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best NULL
    set best_distance {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || $clock ni $clocks} {
            continue
        }
        set other [$inst getBBox]
        set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
        if {$best ne "NULL" && $distance >= $best_distance} {
            continue
        }
        if {[wire_top [pin_net $inst SI]] > $top_level || [wire_top [pin_net $inst SE]] > $top_level} {
            continue
        }
        if {[string first "\nflop [$inst getName]\n" $chain_text] < 0} {
            continue
        }
        set best $inst
        set best_distance $distance
    }
    if {$best eq "NULL"} {
        error "eco_change: no chain flop of [$flop getName]'s clock has its SI and SE wires below the top layer"
    }
    return $best
}

set chain_joins {}
foreach flop [list $data_flop $stop_flop] {
    set neighbour [chain_neighbour $flop]
    set previous [pin_net $neighbour SI]
    connect $flop SE [pin_net $neighbour SE]
    connect $flop SI $previous
    connect $neighbour SI [pin_net $flop QN]
    set at [string first "\nflop [$neighbour getName]\n" $chain_text]
    set chain_text [string replace $chain_text $at $at "\nflop [$flop getName]\n"]
    lappend chain_joins [list [$flop getName] [$neighbour getName]]
}

# Chain lengths follow the new lists.
set lines {}
set header -1
set count 0
foreach line [split [string trimright $chain_text "\n"] "\n"] {
    if {[regexp {^chain (\d+) length \d+$} $line -> k]} {
        if {$header >= 0} {
            lset lines $header "chain [lindex [lindex $lines $header] 1] length $count"
        }
        set header [llength $lines]
        set count 0
    } elseif {[string match "flop *" $line]} {
        incr count
    }
    lappend lines $line
}
lset lines $header "chain [lindex [lindex $lines $header] 1] length $count"
set stream [open $build_dir/scan_chains.txt w]
puts $stream [join $lines "\n"]
close $stream

# ---------------------------------------------------------------- open nets

# Every net whose pins changed loses its wires, and flow/eco_route.sh
# routes them with all other wires held.
set old_layers {}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "via"} {
                dict incr old_layers [[[lindex $shape 1] getTopLayer] getName]
                dict incr old_layers [[[lindex $shape 1] getBottomLayer] getName]
            } else {
                dict incr old_layers [[lindex $shape 1] getName]
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
}
set stream [open $work/changed.txt w]
foreach name [dict keys $used] {
    puts $stream $name
}
close $stream

set stream [open $build_dir/reports/eco_change.txt w]
puts $stream "eco_change: [dict size $used] spares used, [dict size $changed_nets] nets changed"
puts $stream "eco_change: wires taken out on [join [lsort [dict keys $old_layers]] {, }]"
dict for {name record} $used {
    lassign $record kind near distance
    puts $stream [format "spare %-24s %-6s next to %-40s %6.2f um" $name $kind $near $distance]
}
foreach copy $copies_taken {
    lassign $copy original taken distance
    puts $stream "copy $original taken as $taken ($distance)"
}
foreach join $chain_joins {
    puts $stream "chain [lindex $join 0] ahead of [lindex $join 1]"
}
foreach name [lsort [dict keys $changed_nets]] {
    set net [dict get $changed_nets $name]
    puts $stream "net $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] pins"
}
close $stream
puts "eco_change: [dict size $used] spares used, [dict size $changed_nets] nets changed"

global_connect
write_db $build_dir/6_6_change_open.odb
