# ------------------------------------------------------------------
# synth_summary.tcl: cell counts and area of the synthesized netlist
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_verilog $::env(NETLIST)
link_design ofd

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Buffers and ties are left out of the logic cells, as sign-off counts them.
foreach group {logic buffer tie flop gate macro} {
    set count($group) 0
    set area($group)  0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set group macro
    } elseif {[string match BUF* $name]} {
        set group buffer
    } elseif {[string match TIE* $name]} {
        set group tie
    } elseif {[regexp {^(DFF|SDF)} $name]} {
        set group flop
    } elseif {[string match ICG* $name]} {
        set group gate
    } else {
        set group logic
    }
    incr count($group)
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set logic_cells [expr {$count(logic) + $count(flop) + $count(gate)}]
set logic_area  [expr {$area(logic) + $area(flop) + $area(gate)}]
set cell_area   [expr {$logic_area + $area(buffer) + $area(tie)}]
puts [format "synth: %d logic cells (%d flops, %d clock gates), %.1f um2" $logic_cells $count(flop) $count(gate) $logic_area]
puts [format "synth: %d buffers %.1f um2, %d ties, standard cells %.1f um2" $count(buffer) $area(buffer) $count(tie) $cell_area]
puts [format "synth: %d SRAMs %.1f um2" $count(macro) $area(macro)]
