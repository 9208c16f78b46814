# ------------------------------------------------------------------
# place.tcl: timing-driven placement and repair at the slow corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/3_pdn.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source [file join [file dirname [info script]] parasitics.tcl]

# Fractional drives congest M1, and DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- global placement

# Case analysis holds scan_en in this mode, which would keep its net of
# some 10,000 pins from port buffering and electrical repair. It is lifted
# until timing repair.
unset_case_analysis [get_ports scan_en]

# Every buffer here comes from synthesis, since no tree or repair has run
# yet, and placement buffers afresh. Every port that switches gets a buffer
# of its own.
remove_buffers
buffer_ports -inputs -outputs
global_connect

global_placement -timing_driven -routability_driven -density $place_density
global_connect

# ---------------------------------------------------------------- spare cells

source [file join [file dirname [info script]] spares.tcl]
write_db $build_dir/4_1_global.odb

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    exit
}

# ---------------------------------------------------------------- electrical repair

estimate_parasitics -placement
repair_design
detailed_placement

# ---------------------------------------------------------------- timing repair

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_timing.txt
report_tns -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format summary -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/place_worst_path.txt
report_design_area > $reports/place_area.txt
report_cell_usage -file $reports/place_cells.txt

# Standard cells are counted without taps, as the Vt mix counts them.
set cells       0
set cell_area   0.0
set spare_cells 0
set spare_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
    }
}
set stream [open $reports/place_summary.txt w]
foreach line [list \
    [format "place: cells %d, cell area %.1f um2, with spares" $cells $cell_area] \
    [format "place: cells %d, cell area %.1f um2, without spares" [expr {$cells - $spare_cells}] [expr {$cell_area - $spare_area}]] \
    [format "place: spares %d cells, %.1f um2" $spare_cells $spare_area]] {
    puts $line
    puts $stream $line
}
close $stream

write_db $build_dir/4_place.odb
