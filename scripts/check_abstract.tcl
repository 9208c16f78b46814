# ------------------------------------------------------------------
# check_abstract.tcl: LEF and Liberty views against the routed block
# ------------------------------------------------------------------

# CHECK is LEF, SS or FF. A Liberty corner runs alone in its session,
# because with both corners loaded the fast figures come out slow.
set check      $::env(CHECK)
set views_dir  $::env(VIEWS_DIR)
set final_dir  $::env(FINAL_DIR)
set floorplan  $::env(FLOORPLAN_DB)
set_thread_count 3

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

# A small reader for the model that write_timing_model writes. Every line
# must be a group, an attribute or a closing brace, and every table a scalar
# or a load table, or the check fails.
proc read_model {path} {
    set stream [open $path]
    set number 0
    set stack {}
    set pins [dict create]
    set templates [dict create]
    while {[gets $stream line] >= 0} {
        incr number
        if {[regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group argument]} {
            lappend stack [list $group $argument]
            switch -- $group {
                pin    { set pin $argument; dict set pins $pin {direction "" arcs {}} }
                timing { set arc [dict create related "" type "" tables {}] }
                lu_table_template { set template $argument; dict set templates $template {variable "" index {}} }
            }
            if {$group in {rise_constraint fall_constraint cell_rise cell_fall rise_transition fall_transition}} {
                set table [dict create template $argument index {} values {}]
            }
            continue
        }
        if {[regexp {^\s*\}\s*$} $line]} {
            if {![llength $stack]} {
                fail "$path:$number: a closing brace without a group"
                break
            }
            lassign [lindex $stack end] group argument
            set stack [lrange $stack 0 end-1]
            if {$group in {rise_constraint fall_constraint cell_rise cell_fall rise_transition fall_transition}} {
                dict set arc tables $group $table
            } elseif {$group eq "timing"} {
                dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end $arc]
            }
            continue
        }
        if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> name value]} {
            set group [lindex $stack end 0]
            if {$group eq "timing" && $name in {related_pin timing_type}} {
                dict set arc [dict get {related_pin related timing_type type} $name] $value
            } elseif {$group eq "pin" && $name eq "direction"} {
                dict set pins $pin direction $value
            } elseif {$group eq "lu_table_template" && $name eq "variable_1"} {
                dict set templates $template variable $value
            } elseif {$group eq "library" && $name in {time_unit}} {
                set ::model_time_unit $value
            } elseif {$name in {variable_2 variable_3}} {
                fail "$path:$number: a table of more than one variable"
            }
            continue
        }
        if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> name value]} {
            set group [lindex $stack end 0]
            set numbers [split [string map {\" "" " " ""} $value] ,]
            if {$name eq "values"} {
                dict set table values $numbers
            } elseif {$name eq "index_1" && $group eq "lu_table_template"} {
                dict set templates $template index $numbers
            } elseif {$name eq "index_1"} {
                dict set table index $numbers
            } elseif {$name in {index_2 index_3}} {
                fail "$path:$number: a table of more than one variable"
            } elseif {$name eq "capacitive_load_unit"} {
                set ::model_load_unit [string tolower [string map {" " ""} $value]]
            }
            continue
        }
        fail "$path:$number: line not understood: [string trim $line]"
    }
    close $stream
    if {[llength $stack]} {
        fail "$path: [llength $stack] groups left open at the end"
    }
    return [list $pins $templates]
}

# The table's value at a load, interpolated as a timer does
proc table_value {table templates load} {
    set values [dict get $table values]
    if {[dict get $table template] eq "scalar"} {
        if {[llength $values] != 1} {
            error "a scalar table with [llength $values] values"
        }
        return [lindex $values 0]
    }
    set index [dict get $table index]
    set template [dict get $table template]
    if {![dict exists $templates $template]} {
        error "template $template is not defined"
    }
    if {![llength $index]} {
        set index [dict get $templates $template index]
    }
    if {[dict get $templates $template variable] ne "total_output_net_capacitance"} {
        error "template $template is over [dict get $templates $template variable]"
    }
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "a table of [llength $index] loads and [llength $values] values"
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# {figure edge} -> value of every arc of a port, from the model
proc model_figures {port pins templates} {
    set figures [dict create]
    set load [port_load $port]
    foreach arc [dict get $pins $port arcs] {
        set type [dict get $arc type]
        set related [dict get $arc related]
        switch -- $type {
            setup_rising { set figure setup; set kinds {rise_constraint fall_constraint} }
            hold_rising  { set figure hold;  set kinds {rise_constraint fall_constraint} }
            rising_edge  { set figure output; set kinds {cell_rise cell_fall} }
            default {
                fail "$port: an arc of type $type, which the check does not compare"
                continue
            }
        }
        if {$related ne [clock_of $port]} {
            fail "$port: a $type arc from $related, not from [clock_of $port]"
            continue
        }
        foreach kind $kinds edge {rise fall} {
            if {![dict exists $arc tables $kind]} {
                fail "$port: the $type arc has no $kind table"
                continue
            }
            if {[catch {table_value [dict get $arc tables $kind] $templates $load} value]} {
                fail "$port: the $kind table of the $type arc can't be read: $value"
                continue
            }
            if {[dict exists $figures [list $figure $edge]]} {
                fail "$port: two $type arcs"
            }
            dict set figures [list $figure $edge] $value
            if {$figure eq "output"} {
                dict set figures [list output_early $edge] $value
            }
        }
    }
    return $figures
}

# ---------------------------------------------------------------- flat timing

# The setup and hold requirements at an input are the worst over its
# capturing registers, measured from an ideal edge at the clock port as the
# model writer does: data arrival less capture clock latency plus the check.
proc flat_figures {port direction} {
    set figures [dict create]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            foreach {figure side} {setup max hold min} {
                set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] 0]
                if {$path eq "" || ![$path is_check]} {
                    continue
                }
                set arrival [expr {[$path data_arrival_time] * 1e12}]
                set latency [expr {[$path target_clk_delay] * 1e12}]
                set margin  [expr {[$path margin] * 1e12}]
                set value [expr {$figure eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                dict set figures [list $figure $edge] $value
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

# ---------------------------------------------------------------- session

set corner $check
if {$corner ni {SS FF}} {
    puts "check-abstract: FAIL CHECK is $corner, not LEF, SS or FF"
    exit 1
}
foreach path [list $final_dir/ofd.odb $views_dir/ofd_$corner.spef $views_dir/ofd_$corner.lib] {
    require_file $path
}

lassign [read_model $views_dir/ofd_$corner.lib] model_pins model_templates
if {![info exists model_time_unit] || $model_time_unit ne "1ps"} {
    fail "the model's time unit is [expr {[info exists model_time_unit] ? $model_time_unit : "missing"}], not 1ps"
}
if {![info exists model_load_unit] || $model_load_unit ne "1,ff"} {
    fail "the model's load unit is [expr {[info exists model_load_unit] ? $model_load_unit : "missing"}], not 1 fF"
}
if {$failures} {
    finish
}

read_db $final_dir/ofd.odb
set corners $corner
source [file join [file dirname [info script]] .. flow corners.tcl]
if {[llength [sta::scenes]] != 1} {
    fail "the session holds [llength [sta::scenes]] corners"
}
read_spef $views_dir/ofd_$corner.spef

# Unused inputs (most of reg_wdata) drive no net, so they have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> driver]} {
        continue
    }
    set bterm [[ord::get_db_block] findBTerm $driver]
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] == 0)} {
        incr unloaded
    } else {
        fail "net of $driver has no parasitics in ofd_$corner.spef"
    }
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail "the SPEF annotates some nets partly: [string trim [lindex [split $annotation \n] end-1]]"
}
puts "check-abstract: $corner SPEF annotates every loaded net, $unloaded input ports drive no net"

# ---------------------------------------------------------------- constraints

# The functional clocks and settings, with ideal edges at every port as
# the model was written: no driving cells, no uncertainty, and a delay of
# zero from the port's own clock pin. The two clocks are asynchronous.
set ::clock_tree_built 1
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk  -period 4000 [get_ports reg_clk]
set_case_analysis 0 [get_ports scan_en]
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. constraints common.sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_clock_uncertainty 0 [all_clocks]
set_clock_groups -asynchronous -group core_clk -group reg_clk

# The reset ports are asynchronous and func.sdc gives them no hold check,
# so the model has none to compare.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

if {abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6 || abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    fail "the session's units are not ps and fF"
}

set ports {}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $supplies} {
        continue
    }
    if {[interface_of $name] eq ""} {
        fail "port $name belongs to no interface of the specification"
        continue
    }
    if {[interface_of $name] eq "clocks"} {
        continue
    }
    set direction [get_property $port direction]
    lappend ports [list $name $direction]
    if {$direction eq "input"} {
        set_input_delay 0 -clock [clock_of $name] $port
    } else {
        set_output_delay 0 -clock [clock_of $name] $port
        set_load [port_load $name] $port
    }
}

# ---------------------------------------------------------------- measure

# Sign-off conditions carry the 5% derates of the specification. The model
# is compared a second time without them, because the model writer leaves
# them out, and that comparison shows whether it describes this layout.
set figure_names {setup "input setup" hold "input hold" output "clock to output" output_early "clock to output, early"}
set tolerance 2.0
set conditions {ocv "with 5% OCV derates (sign-off)" nominal "without derates (as the model is written)"}

foreach condition {ocv nominal} {
    if {$condition eq "nominal"} {
        unset_timing_derate
    }
    foreach entry $ports {
        lassign $entry port direction
        dict set flat $condition $port [flat_figures $port $direction]
    }
}

# ---------------------------------------------------------------- compare

foreach entry $ports {
    lassign $entry port direction
    if {![dict exists $model_pins $port]} {
        fail "port $port is missing from ofd_$corner.lib"
        dict set model $port {}
        continue
    }
    if {[dict get $model_pins $port direction] ne $direction} {
        fail "port $port is [dict get $model_pins $port direction] in the model, $direction in the netlist"
    }
    dict set model $port [model_figures $port $model_pins $model_templates]
}
dict for {port data} $model_pins {
    if {$port in $supplies} {
        puts "check-abstract: note: the model lists supply pin $port as a plain [dict get $data direction], without a pg_pin group"
    } elseif {[interface_of $port] ne "clocks" && [lsearch -exact -index 0 $ports $port] < 0} {
        fail "the model has port $port, which the netlist lacks"
    }
}

foreach condition {ocv nominal} {
    set rows {}
    foreach {interface edge clock load patterns} $interfaces {
        if {$interface eq "clocks"} {
            continue
        }
        foreach figure {setup hold output output_early} {
            set arcs 0
            set over 0
            set worst ""
            foreach entry $ports {
                lassign $entry port direction
                if {[interface_of $port] ne $interface} {
                    continue
                }
                foreach side {rise fall} {
                    set key [list $figure $side]
                    set in_model [dict exists $model $port $key]
                    set in_flat  [dict exists $flat $condition $port $key]
                    if {!$in_model && !$in_flat} {
                        continue
                    }
                    if {$in_model != $in_flat} {
                        if {$condition eq "ocv"} {
                            fail "$port: [dict get $figure_names $figure] ($side) [expr {$in_model ? "is in the model but has no flat path" : "has a flat path but no arc in the model"}]"
                        }
                        incr over
                        continue
                    }
                    incr arcs
                    set liberty [dict get $model $port $key]
                    set measured [dict get $flat $condition $port $key]
                    set difference [expr {$liberty - $measured}]
                    if {abs($difference) > $tolerance} {
                        incr over
                    }
                    if {$worst eq "" || abs($difference) > abs([lindex $worst 3])} {
                        set worst [list "$port $side" $liberty $measured $difference]
                    }
                }
            }
            if {!$arcs && !$over} {
                continue
            }
            set verdict [expr {$over ? "FAIL" : "ok"}]
            if {$worst eq ""} {
                set worst {- - - -}
            } else {
                set worst [list [lindex $worst 0] {*}[lmap value [lrange $worst 1 end] {format %.1f $value}]]
            }
            lassign $worst label liberty measured difference
            if {$over} {
                fail "$corner $interface [dict get $figure_names $figure] $condition: $over of [expr {$arcs + 0}] arcs beyond $tolerance ps, largest $label $difference ps"
            }
            lappend rows [format "%-9s %-23s %5d   %-22s %9s %9s %9s %5d   %s" \
                $interface [dict get $figure_names $figure] $arcs $label $liberty $measured $difference $over $verdict]
        }
    }
    puts ""
    puts "check-abstract: $corner, ofd_$corner.lib against flat timing [dict get $conditions $condition], tolerance $tolerance ps"
    puts [format "%-9s %-23s %5s   %-22s %9s %9s %9s %5s   %s" Interface Figure Arcs "Largest difference at" "Liberty" Flat Diff Over Verdict]
    puts [join $rows \n]
}
puts ""
finish
