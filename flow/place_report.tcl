# ------------------------------------------------------------------
# place_report.tcl: global-route congestion and layout pictures
# ------------------------------------------------------------------

# The heat map needs the GUI, which waits for input after an error, so
# every error ends the session.
if {[catch {

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/4_place.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set reports $build_dir/reports
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- worst paths

read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1 > $reports/place_worst_paths.txt

# ---------------------------------------------------------------- global route

# The ideal clock nets are left out, since the tree replaces them.
global_route -allow_congestion -skip_large_fanout_nets 500 -verbose \
    -congestion_report_file $reports/place_overflow.rpt
gui::dump_heatmap Routing $reports/place_heatmap.csv

# ---------------------------------------------------------------- crossbar region

# The patch registers and the crossbar's flops keep their names. The
# region spans the middle 90% of them in each direction.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[regexp {^\\?(patch|u_patch|u_xbar)} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}
proc quantile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
set region [list [quantile $xs 0.05] [quantile $ys 0.05] [quantile $xs 0.95] [quantile $ys 0.95]]
lassign $region region_x0 region_y0 region_x1 region_y1

# Gcells over the SRAMs read as full, since the macros block M1 to M4, so
# they are left out.
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc over_sram {x y srams} {
    foreach box $srams {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set stream [open $reports/place_heatmap.csv]
gets $stream
foreach name {crossbar logic} {
    set count($name) 0
    set sum($name)   0.0
    set peak($name)  0.0
    set hot($name)   0
    set over($name)  0
}
while {[gets $stream line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set names {}
    if {[over_sram [expr {$x * $dbu}] [expr {$y * $dbu}] $srams]} {
        continue
    }
    if {$x * $dbu > [$core xMin] && $x * $dbu < [$core xMax] && $y * $dbu > [$core yMin] && $y * $dbu < [$core yMax]} {
        lappend names logic
    }
    if {$x > $region_x0 && $x < $region_x1 && $y > $region_y0 && $y < $region_y1} {
        lappend names crossbar
    }
    foreach name $names {
        incr count($name)
        set sum($name)  [expr {$sum($name) + $value}]
        set peak($name) [expr {max($peak($name), $value)}]
        if {$value >= 80} { incr hot($name) }
        if {$value > 100} { incr over($name) }
    }
}
close $stream

set summary [open $reports/place_congestion.txt w]
puts $summary [format "crossbar region: %.1f %.1f %.1f %.1f um" {*}$region]
puts $summary [format "%-9s %7s %9s %9s %11s %11s" area gcells "mean %" "peak %" "at 80% up" "over 100%"]
foreach name {crossbar logic} {
    puts $summary [format "%-9s %7d %9.1f %9.1f %11d %11d" $name $count($name) \
        [expr {$sum($name) / max(1, $count($name))}] $peak($name) $hot($name) $over($name)]
}
close $summary

# ---------------------------------------------------------------- pictures

# Flops keep the name of their register, so they show where each unit
# lies. Combinational cells are drawn as plain cells.
set groups {
    crossbar {^\\?(patch|u_patch|u_xbar)}
    lanes    {^\\?(lanes|lane_result|u_collect)}
    stores   {^\\?u_store}
    front    {^\\?(u_ingress|u_coord|u_sched|beat_in|grid_|group_|issue_)}
    egress   {^\\?(u_egress|m_axis|beat_data|block_data)}
    control  {^\\?(u_regs|u_reg_port|u_clock_ctrl|reg_)}
}

set stream [open $reports/place_boxes.txt w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $stream "region [join [lmap value $region {expr {round($value * $dbu)}}]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    set group cells
    if {[$master isBlock]} {
        set group sram
    } elseif {[string match SDFH* [$master getName]]} {
        set group flops
        foreach {name pattern} $groups {
            if {[regexp $pattern [$inst getName]]} {
                set group $name
                break
            }
        }
    }
    set box [$inst getBBox]
    puts $stream "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        set box [$bterm getBBox]
        puts $stream "pins [expr {[$box xMin] - 800}] [expr {[$box yMin] - 800}] [expr {[$box xMax] + 800}] [expr {[$box yMax] + 800}]"
    }
}
close $stream

exec klayout -zz -r [file join [file dirname [info script]] picture.py] \
    -rd boxes=$reports/place_boxes.txt -rd heatmap=$reports/place_heatmap.csv \
    -rd placement=$build_dir/ofd.png -rd congestion=$build_dir/ofd_congestion.png

} message]} {
    puts "place_report: $message"
    exit 1
}
exit
