# ------------------------------------------------------------------
# check_flow.tcl: constraints, macros and supplies after placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(PLACED)
source [file join [file dirname [info script]] .. flow libraries.tcl]

# The first 20 failures are printed, and all are counted.
set failures 0
proc fail {message} {
    if {[incr ::failures] <= 20} {
        puts "check-flow: FAIL $message"
    }
}

# ---------------------------------------------------------------- constraints

# Warnings of objects that match nothing are read from this log.
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

set report [file join $build_dir reports check_setup.txt]
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream

# Unused spare flops have their clock pin tied low, so they are the only
# unclocked registers allowed, and they are counted.
set spare_pins [regexp -all -line {^[ \t]*spare_\d+_flop_\d+/CLK[ \t]*$} $findings]
regsub -all -line {^[ \t]*spare_\d+_flop_\d+/CLK[ \t]*\n?} $findings {} findings
if {[regsub -line "^Warning: There (is|are) $spare_pins unclocked register/latch pins?\\.\\s*\n?" $findings {} findings]} {
    puts "check-flow: $spare_pins unused spare flops are unclocked"
}
set findings [string trim $findings]
if {$findings ne ""} {
    fail "check_setup in func:\n$findings"
}

read_sdc [file join [file dirname [info script]] .. constraints shift.sdc]

# ---------------------------------------------------------------- macros

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else { continue }
}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus]" }
    if {$x % $grid || $y % $grid} { fail "$name lies off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# ---------------------------------------------------------------- supplies

foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            fail "[$inst getName]/[[$term getMTerm] getName] is not on $expected"
        }
    }
}
# Cells are not on their rows before legalization, so the grid is checked
# with its fixed instances only. The pins above cover every cell.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net: $message"
    }
}

if {$failures} {
    puts "check-flow: $failures failures"
    exit 1
}
puts "check-flow: pass"
