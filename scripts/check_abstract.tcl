# ------------------------------------------------------------------
# check_abstract.tcl: LEF and Liberty views against the routed block
# ------------------------------------------------------------------

# CHECK is LEF, SS or FF. A Liberty corner runs alone in its sessions,
# because with both corners loaded the fast figures come out slow.
set check      $::env(CHECK)
set views_dir  $::env(VIEWS_DIR)
set final_dir  $::env(FINAL_DIR)
set floorplan  $::env(FLOORPLAN_DB)
if {[info commands set_thread_count] ne ""} {
    set_thread_count 3
}

set failures 0
proc fail {message} {
    incr ::failures
    puts "check-abstract: FAIL $message"
}

proc finish {} {
    if {$::failures} {
        puts "check-abstract: $::check FAIL, $::failures problems"
        exit 1
    }
    puts "check-abstract: $::check PASS"
    exit 0
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "$path is missing"
        finish
    }
}

# ---------------------------------------------------------------- interfaces

# Ports by interface as the specification groups them, with the die edge,
# the clock of the port's registers and the load of the port budgets.
set interfaces {
    ingress   west  core_clk  4  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}
    egress    east  core_clk  10 {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] m_axis_tready}
    register  north reg_clk   4  {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
    resets    north {}        4  {core_rst_n reg_rst_n}
    scan      north {}        4  {scan_en scan_in[*] scan_out[*]}
    clocks    north {}        4  {core_clk reg_clk}
}

proc interface_of {port} {
    foreach {name edge clock load patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
                return $name
            }
        }
    }
    return ""
}

proc interface_field {name field} {
    foreach {interface edge clock load patterns} $::interfaces {
        if {$interface eq $name} {
            return [set $field]
        }
    }
}

# Resets and chain 8 belong to their own domain, the rest of scan to core_clk.
proc clock_of {port} {
    if {$port in {core_rst_n scan_en}} {
        return core_clk
    }
    if {$port in {reg_rst_n scan_in[8] scan_out[8]}} {
        return reg_clk
    }
    if {[interface_of $port] eq "scan"} {
        return core_clk
    }
    return [interface_field [interface_of $port] clock]
}

proc port_load {port} {
    if {$port eq "m_axis_tready"} {
        return 0
    }
    return [interface_field [interface_of $port] load]
}

# ================================================================ LEF

proc edge_of {box die} {
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[llength $edges] == 1} {
        return $edges
    }
    return inside
}

# {layer edge} of every shape of a pin, sorted and unique
proc shapes_of {boxes die} {
    set found {}
    foreach box $boxes {
        lappend found [list [[$box getTechLayer] getName] [edge_of $box $die]]
    }
    return [lsort -unique $found]
}

if {$check eq "LEF"} {
    foreach path [list $final_dir/ofd.odb $floorplan $views_dir/ofd.lef] {
        require_file $path
    }

    read_db $final_dir/ofd.odb
    set final [ord::get_db_block]
    set die   [$final getDieArea]
    set dbu   [$final getDbUnitsPerMicron]

    # Floorplan pins from their own database
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set floorplan_die   [$floorplan_block getDieArea]

    if {[catch {read_lef $views_dir/ofd.lef} message]} {
        fail "the LEF can't be read: $message"
        finish
    }
    set master [[ord::get_db] findMaster ofd]
    if {$master eq "NULL"} {
        fail "the LEF holds no macro ofd"
        finish
    }
    if {[$master getType] ne "BLOCK"} {
        fail "macro ofd is of class [$master getType], not BLOCK"
    }

    # ------------------------------------------------------------ size

    set lef_size   [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    set final_size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    set plan_size  [format "%.3f x %.3f" [expr {[$floorplan_die dx] / double($dbu)}] [expr {[$floorplan_die dy] / double($dbu)}]]
    puts "check-abstract: LEF size $lef_size um, routed die $final_size um, floorplan die $plan_size um"
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] || [$die xMin] != 0 || [$die yMin] != 0} {
        fail "LEF size $lef_size um differs from the routed die $final_size um"
    }
    if {$plan_size ne $final_size} {
        fail "floorplan die $plan_size um differs from the routed die $final_size um"
    }

    # ------------------------------------------------------------ pins

    # Each top-level port as the floorplan placed it, as the routed
    # database holds it, and as the LEF gives it.
    foreach bterm [$floorplan_block getBTerms] {
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        set planned($name) [list [$bterm getSigType] [$bterm getIoType] [shapes_of $boxes $floorplan_die]]
    }
    foreach bterm [$final getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        set routed([$bterm getName]) [list [$bterm getSigType] [$bterm getIoType] [shapes_of $boxes $die]]
    }
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        set abstract([$mterm getName]) [list [$mterm getSigType] [$mterm getIoType] [shapes_of $boxes $die]]
    }

    # The supply pins are made with the grid, after the floorplan, so they
    # are held to the routed database alone.
    set table  [dict create]
    set layout [dict create]
    foreach name [lsort -unique [concat [array names planned] [array names routed] [array names abstract]]] {
        set supply [expr {[info exists routed($name)] && [lindex $routed($name) 0] in {POWER GROUND}}]
        foreach source [expr {$supply ? {routed abstract} : {planned routed abstract}}] {
            if {![info exists ${source}($name)]} {
                fail "port $name is missing from the [dict get {planned floorplan routed {routed database} abstract LEF} $source]"
            }
        }
        if {$supply && [info exists abstract($name)]} {
            set planned($name) $routed($name)
        }
        if {![info exists planned($name)] || ![info exists abstract($name)]} {
            continue
        }
        lassign $planned($name) type direction shapes
        lassign $abstract($name) lef_type lef_direction lef_shapes

        if {$type in {POWER GROUND}} {
            set group supply
            set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
            if {$layers ne "M9"} {
                fail "supply pin $name is on [join $layers {, }] in the LEF, not on M9 alone"
            }
            if {$lef_type ne $type} {
                fail "supply pin $name is $lef_type in the LEF, $type in the floorplan"
            }
        } else {
            set group [interface_of $name]
            if {$group eq ""} {
                fail "port $name belongs to no interface of the specification"
                continue
            }
            set edge [interface_field $group edge]
            if {$lef_shapes ne $shapes} {
                fail "pin $name is [join $lef_shapes /] in the LEF, [join $shapes /] in the floorplan"
            }
            if {[info exists routed($name)] && [lindex $routed($name) 2] ne $shapes} {
                fail "pin $name is [join [lindex $routed($name) 2] /] in the routed database, [join $shapes /] in the floorplan"
            }
            if {[llength $lef_shapes] != 1 || [lindex $lef_shapes 0 1] ne $edge} {
                fail "pin $name is [join $lef_shapes /] in the LEF, not on the $edge edge"
            }
            if {$lef_direction ne $direction || $lef_type ne $type} {
                fail "pin $name is $lef_type $lef_direction in the LEF, $type $direction in the floorplan"
            }
        }
        dict lappend table $group $name
        foreach shape $lef_shapes {
            dict incr layout $group,[join $shape /]
        }
    }

    # ------------------------------------------------------------ table

    puts ""
    puts "check-abstract: LEF pins against the floorplan"
    puts [format "%-10s %-6s %6s   %-26s %s" Interface Edge Pins "LEF layer/edge (pins)" Verdict]
    foreach group {ingress egress register resets scan clocks supply} {
        if {![dict exists $table $group]} {
            fail "no pin of interface $group in the LEF"
            continue
        }
        set names [dict get $table $group]
        set shapes {}
        set bad 0
        dict for {key count} $layout {
            lassign [split $key ,] owner shape
            if {$owner eq $group} {
                lappend shapes "$shape ($count)"
            }
        }
        foreach name $names {
            if {$group eq "supply"} {
                if {[lsort -unique [lmap shape [lindex $abstract($name) 2] {lindex $shape 0}]] ne "M9"} { incr bad }
            } elseif {[lindex $abstract($name) 2] ne [lindex $planned($name) 2]} {
                incr bad
            } elseif {[lindex $abstract($name) 2 0 1] ne [interface_field $group edge]} {
                incr bad
            }
        }
        set edge [expr {$group eq "supply" ? "M9" : [interface_field $group edge]}]
        puts [format "%-10s %-6s %6d   %-26s %s" $group $edge [llength $names] [join $shapes ", "] [expr {$bad ? "FAIL ($bad)" : "ok"}]]
    }
    puts ""
    finish
}

# ================================================================ Liberty model

# Each corner takes two sessions. SIDE=flat reads the routed block with its
# SPEF in OpenROAD and saves the boundary figures; SIDE=model reads the
# Liberty view in OpenSTA as the chip will, through a netlist that holds one
# instance of the block, and compares. Both sides get the same constraints.
set corner $check
if {$corner ni {SS FF}} {
    puts "check-abstract: FAIL CHECK is $corner, not LEF, SS or FF"
    exit 1
}
set side $::env(SIDE)
set figures_file $::env(WORK_DIR)/figures_$corner.tcl

# ---------------------------------------------------------------- boundary figures

# Setup and hold at an input are the worst over its capturing registers,
# from the slack of a zero input delay at an ideal clock edge: the setup
# figure is the period less the slack, the hold figure the negative slack.
# Clock to output is the arrival at the port.
proc boundary_figures {port direction} {
    set figures [dict create]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            foreach {figure side} {setup max hold min} {
                set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] 0]
                if {$path eq "" || ![$path is_check]} {
                    continue
                }
                set slack [expr {[$path slack] * 1e12}]
                set period [get_property [$path target_clk] period]
                dict set figures [list $figure $edge] [expr {$figure eq "setup" ? $period - $slack : -$slack}]
            }
        } else {
            foreach {figure side} {output max output_early min} {
                set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side] 0]
                if {$path eq ""} {
                    continue
                }
                dict set figures [list $figure $edge] [expr {[$path data_arrival_time] * 1e12}]
            }
        }
    }
    return $figures
}

# ---------------------------------------------------------------- constraints

# The functional clocks and settings with ideal edges at every port, as
# the model is written: the 5% derates of sign-off, no driving cells, no
# uncertainty, and zero port delays. The reset ports get no hold check, as
# in func.sdc.
proc apply_constraints {ports} {
    set ::clock_tree_built 1
    create_clock -name core_clk -period 1000 [get_ports core_clk]
    create_clock -name reg_clk  -period 4000 [get_ports reg_clk]
    set_case_analysis 0 [get_ports scan_en]
    source [file join [file dirname [info script]] .. flow signoff_derates.tcl]
    set resets [get_ports {core_rst_n reg_rst_n}]
    set_false_path -hold -from $resets
    foreach entry $ports {
        lassign $entry name direction
        if {$direction eq "input"} {
            set_input_delay 0 -clock [clock_of $name] [get_ports $name]
        } else {
            set_output_delay 0 -clock [clock_of $name] [get_ports $name]
            set_load [port_load $name] [get_ports $name]
        }
    }
}

proc measure {ports} {
    set figures [dict create]
    foreach entry $ports {
        lassign $entry port direction
        dict set figures $port [boundary_figures $port $direction]
    }
    return $figures
}

proc check_units {} {
    if {abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6 || abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
        fail "the session's units are not ps and fF"
    }
}

# Signal ports of the netlist, {name direction} for each bit
proc signal_ports {supplies} {
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $supplies} {
            continue
        }
        if {[get_property $port direction] ni {input output}} {
            fail "port $name is [get_property $port direction]"
            continue
        }
        if {[interface_of $name] eq ""} {
            fail "port $name belongs to no interface of the specification"
            continue
        }
        if {[interface_of $name] ne "clocks"} {
            lappend ports [list $name [get_property $port direction]]
        }
    }
    return [lsort -index 0 $ports]
}

# ================================================================ flat side

if {$side eq "flat"} {
    foreach path [list $final_dir/ofd.odb $views_dir/ofd_$corner.spef] {
        require_file $path
    }
    read_db $final_dir/ofd.odb
    set corners $corner
    source [file join [file dirname [info script]] .. flow corners.tcl]
    if {[llength [sta::scenes]] != 1} {
        fail "the session holds [llength [sta::scenes]] corners"
    }
    read_spef $views_dir/ofd_$corner.spef

    # Unused inputs (most of reg_wdata) drive no net, so they have no
    # parasitics, and neither do the open outputs of unused spare cells.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unloaded 0
    set open_spares 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> driver]} {
            continue
        }
        set bterm [[ord::get_db_block] findBTerm $driver]
        set iterm [[ord::get_db_block] findITerm $driver]
        if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] == 0)} {
            incr unloaded
        } elseif {$iterm ne "NULL" && [string match spare_* [[$iterm getInst] getName]]
                  && ([$iterm getNet] eq "NULL" || ([[$iterm getNet] getITermCount] == 1
                      && [[$iterm getNet] getBTermCount] == 0))} {
            incr open_spares
        } else {
            fail "net of $driver has no parasitics in ofd_$corner.spef"
        }
    }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
        fail "the SPEF annotates some nets partly: [string trim [lindex [split $annotation \n] end-1]]"
    }
    puts "check-abstract: $corner SPEF annotates every loaded net, $unloaded input ports and $open_spares open spare outputs drive no load"

    # Supplies are pins of the block, not of its timing
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supplies [$bterm getName]
        }
    }
    set ports [signal_ports $supplies]
    apply_constraints $ports
    check_units
    set channel [open $figures_file w]
    puts $channel [list set flat_ports $ports]
    puts $channel [list set flat [measure $ports]]
    close $channel
    puts "check-abstract: $corner flat timing of [llength $ports] signal ports saved"
    finish
}

# ================================================================ model side

foreach path [list $views_dir/ofd_$corner.lib $views_dir/ofd_${corner}_early.lib $views_dir/ofd.v $figures_file] {
    require_file $path
}
source $figures_file

# A netlist with one instance of the block and a chip port on each of its
# ports, taken from the block's own netlist
set netlist [open $views_dir/ofd.v]
set declarations {}
set in_module 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+ofd\s*\(} $line]} {
        set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction $range $name]
    } elseif {$in_module && [regexp {^\s*(wire|endmodule)\y} $line]} {
        break
    }
}
close $netlist
if {![llength $declarations]} {
    fail "no port declarations of module ofd in ofd.v"
    finish
}
set wrapper $::env(WORK_DIR)/ofd_chip_$corner.v
set channel [open $wrapper w]
puts $channel "module ofd_chip ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
foreach entry $declarations {
    lassign $entry direction range name
    puts $channel "  $direction $range $name;"
}
puts $channel "  ofd u_ofd ([join [lmap entry $declarations {format .%s(%s) [lindex $entry 2] [lindex $entry 2]}] {, }]);"
puts $channel "endmodule"
close $channel

# The late model serves max paths and setup, the early one min paths and hold
foreach {model_file role} [list ofd_$corner.lib -max ofd_${corner}_early.lib -min] {
    if {[catch {read_liberty $role $views_dir/$model_file} message]} {
        fail "$model_file can't be read: $message"
        finish
    }
}
check_units
if {[catch {read_verilog $wrapper; link_design ofd_chip} message]} {
    fail "the wrapper around the ofd_$corner models can't be linked: $message"
    finish
}
foreach pin [get_pins u_ofd/*] {
    if {[get_property $pin direction] eq "unknown"} {
        fail "pin [get_full_name $pin] has no direction in the model"
    }
}

set ports [signal_ports {}]
if {$ports ne $flat_ports} {
    foreach entry $flat_ports {
        if {$entry ni $ports} {
            fail "port [join $entry { (}]) of the routed block is not a port of the model"
        }
    }
    foreach entry $ports {
        if {$entry ni $flat_ports} {
            fail "the model has port [join $entry { (}]), which the routed block lacks"
        }
    }
}
apply_constraints $ports

# The models carry the block's own derates, so the chip adds none to them.
foreach kind {early late} {
    set_timing_derate -$kind 1.0 -cell_delay [get_lib_cells */ofd]
    set_timing_derate -$kind 1.0 -cell_check [get_lib_cells */ofd]
}
set model [measure $ports]

# ---------------------------------------------------------------- compare

set figure_names {setup "input setup" hold "input hold" output "clock to output" output_early "clock to output, early"}
set tolerance 2.0

set rows {}
foreach {interface edge clock load patterns} $interfaces {
    if {$interface eq "clocks"} {
        continue
    }
    foreach figure {setup hold output output_early} {
        set arcs 0
        set over 0
        set worst ""
        foreach entry $flat_ports {
            lassign $entry port direction
            if {[interface_of $port] ne $interface} {
                continue
            }
            foreach edge {rise fall} {
                set key [list $figure $edge]
                set in_model [dict exists $model $port $key]
                set in_flat  [dict exists $flat $port $key]
                if {!$in_model && !$in_flat} {
                    continue
                }
                if {$in_model != $in_flat} {
                    fail "$port: [dict get $figure_names $figure] ($edge) [expr {$in_model ? "has a path through the model but none in the block" : "has a path in the block but none through the model"}]"
                    incr over
                    continue
                }
                incr arcs
                set liberty  [dict get $model $port $key]
                set measured [dict get $flat $port $key]
                set difference [expr {$liberty - $measured}]
                if {abs($difference) > $tolerance} {
                    incr over
                }
                if {$worst eq "" || abs($difference) > abs([lindex $worst 3])} {
                    set worst [list "$port $edge" $liberty $measured $difference]
                }
            }
        }
        if {!$arcs && !$over} {
            continue
        }
        if {$worst eq ""} {
            set worst {- - - -}
        } else {
            set worst [list [lindex $worst 0] {*}[lmap value [lrange $worst 1 end] {format %.1f $value}]]
        }
        lassign $worst label liberty measured difference
        if {$over} {
            fail "$corner $interface [dict get $figure_names $figure]: $over of $arcs figures beyond $tolerance ps, largest $label $difference ps"
        }
        lappend rows [format "%-9s %-23s %5d   %-22s %9s %9s %9s %5d   %s" \
            $interface [dict get $figure_names $figure] $arcs $label $liberty $measured $difference $over [expr {$over ? "FAIL" : "ok"}]]
    }
}
puts ""
puts "check-abstract: $corner, the ofd_$corner models in a chip netlist against flat timing with the sign-off derates, tolerance $tolerance ps"
puts [format "%-9s %-23s %5s   %-22s %9s %9s %9s %5s   %s" Interface Figure Paths "Largest difference at" "Liberty" Flat Diff Over Verdict]
puts [join $rows \n]
puts ""
finish
