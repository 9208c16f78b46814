# ------------------------------------------------------------------
# unit_picture.tcl: cell boxes of the routed layout by unit
# ------------------------------------------------------------------

# Writes one line per box: "KIND NAME XMIN YMIN XMAX YMAX" in database
# units, for the die, the SRAMs, the pins and every placed cell.
read_db $::env(ODB)
set block [ord::get_db_block]
set rtl_dir [file join [file dirname [info script]] .. rtl]

# ---------------------------------------------------------------- units

# Units in data-flow order, with the RTL modules and top-level instance
# names that make them up
set units {
    ingress    {ofd_ingress}                          {u_ingress}
    coord      {ofd_coord}                            {u_coord}
    sched      {ofd_sched}                            {u_sched}
    stores     {ofd_store ofd_sram_bank}              {u_store0 u_store1}
    patch      {ofd_patch ofd_xbar}                   {u_patch u_xbar}
    lanes      {ofd_lane}                             {lanes}
    collect    {ofd_collect}                          {u_collect}
    egress     {ofd_egress}                           {u_egress}
    registers  {ofd_reg_port ofd_regs ofd_clock_ctrl} {u_reg_port u_regs u_clock_ctrl}
}
set unit_order {}
foreach {unit modules instances} $units {
    lappend unit_order $unit
    foreach module $modules {
        set module_unit($module) $unit
    }
    foreach instance $instances {
        set instance_unit($instance) $unit
    }
}

# A register that drives a module output is named after the top-level net
# that the output connects to (patch, grid_data, m_axis_tdata), without the
# instance prefix. Each such net is mapped to the unit of the instance that
# drives it, from the port lists of the top-level RTL.
proc module_outputs {path} {
    set outputs {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*output\s+(?:(?:wire|reg)\s+)?(?:\[[^\]]*\]\s*)?(\w+)} $line -> name]} {
            lappend outputs $name
        }
    }
    close $stream
    return $outputs
}

set stream [open $rtl_dir/ofd.v]
set module ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(ofd_\w+)\s*(?:#|\w+\s*\()} $line -> name] && [file exists $rtl_dir/$name.v]} {
        set module $name
        set outputs [module_outputs $rtl_dir/$name.v]
        continue
    }
    if {$module ne "" && [regexp {^\s*\.(\w+)\s*\(\s*(\w+)} $line -> port net] && $port in $outputs} {
        if {[info exists module_unit($module)]} {
            set net_unit($net) $module_unit($module)
        }
    }
    if {[regexp {^\s*\);} $line]} {
        set module ""
    }
}
close $stream

# The unit of a register or SRAM by its name, or "" when the name tells none
proc unit_by_name {name} {
    set name [string map {\\ ""} $name]
    if {[string first . $name] >= 0} {
        regsub {\[.*$} [lindex [split $name .] 0] "" prefix
        if {[info exists ::instance_unit($prefix)]} {
            return $::instance_unit($prefix)
        }
        return ""
    }
    regsub {[\[$].*$} $name "" base
    if {[info exists ::net_unit($base)]} {
        return $::net_unit($base)
    }
    return ""
}

# ---------------------------------------------------------------- clock tree

# Buffers, inverters and clock gates on the clock nets, from the clock
# ports to the clock pins of registers and SRAMs
set clock_nets {}
foreach port {core_clk reg_clk} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
while {[llength $clock_nets]} {
    set net [lindex $clock_nets 0]
    set clock_nets [lrange $clock_nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [string match {ICG*} [$master getName]]
        if {![$iterm isInputSignal] || ([$master isSequential] && !$gate) || [$master isBlock] || [info exists kind($inst)]} {
            continue
        }
        set kind($inst) clock
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend clock_nets [$output getNet]
            }
        }
    }
}

# ---------------------------------------------------------------- named cells

# Registers and SRAMs take their unit from their names. Every other cell
# is left for the passes below.
set frontier {}
set unnamed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists kind($inst)]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match {TAPCELL*} [$master getName]]} {
        set kind($inst) fill
        continue
    }
    set unit [unit_by_name [$inst getName]]
    if {$unit ne "" && ([$master isSequential] || [$master isBlock])} {
        set kind($inst) $unit
        lappend frontier $inst
    } elseif {[$master isSequential]} {
        incr unnamed
    }
}
set named [llength $frontier]

# ---------------------------------------------------------------- cells by connectivity

# A cell without a unit takes the unit of the registers that its fan-out
# reaches first: walking back from the named cells one level of drivers at
# a time, each driver takes the unit most of its already assigned sinks at
# that level have (the earlier unit in data-flow order on a tie). A cell
# whose fan-out reaches no register (port buffers, for example) then takes
# the unit of its fan-in the same way, walking forward.
proc spread {frontier direction} {
    while {[llength $frontier]} {
        array unset votes
        foreach inst $frontier {
            set unit $::kind($inst)
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$direction eq "back" && [$iterm isInputSignal]} {
                    set neighbours {}
                    set driver [$net getFirstOutput]
                    if {$driver ne "NULL"} {
                        lappend neighbours [$driver getInst]
                    }
                } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
                    set neighbours {}
                    foreach sink [$net getITerms] {
                        if {[$sink isInputSignal]} {
                            lappend neighbours [$sink getInst]
                        }
                    }
                } else {
                    continue
                }
                foreach neighbour $neighbours {
                    if {![info exists ::kind($neighbour)]} {
                        dict incr votes($neighbour) $unit
                    }
                }
            }
        }
        set frontier {}
        foreach inst [array names votes] {
            set best ""
            foreach unit $::unit_order {
                if {[dict exists $votes($inst) $unit] && ($best eq "" || [dict get $votes($inst) $unit] > [dict get $votes($inst) $best])} {
                    set best $unit
                }
            }
            set ::kind($inst) $best
            lappend frontier $inst
        }
    }
}

spread $frontier back
set assigned {}
foreach inst [$block getInsts] {
    if {[info exists kind($inst)] && $kind($inst) ni {clock fill}} {
        lappend assigned $inst
    }
}
spread $assigned forward

# ---------------------------------------------------------------- boxes

set output [open $::env(BOXES) w]
set die [$block getDieArea]
puts $output "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
array set count {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $output "sram [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
    }
    set unit [expr {[info exists kind($inst)] ? $kind($inst) : "unassigned"}]
    incr count($unit)
    puts $output "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $output "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $output

puts "unit-picture: $named registers and SRAMs named by hierarchy or output net, $unnamed registers without"
foreach unit [concat $unit_order clock fill unassigned] {
    if {[info exists count($unit)]} {
        puts [format "unit-picture: %-10s %7d cells" $unit $count($unit)]
    }
}
