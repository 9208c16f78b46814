# ------------------------------------------------------------------
# hold_compare.tcl: estimated against extracted hold slack by class
# ------------------------------------------------------------------

# Usage: HOLD_ESTIMATED=FILE HOLD_EXTRACTED=FILE [HOLD_NEAR=ps] tclsh scripts/hold_compare.tcl
# Both files come from write_hold_classes in flow/hold_classes.tcl.

source [file join [file dirname [info script]] .. flow hold_classes.tcl]

foreach name {HOLD_ESTIMATED HOLD_EXTRACTED} {
    if {![info exists ::env($name)]} {
        puts "hold-compare: FAIL $name is not set"
        exit 1
    }
}
set near [expr {[info exists ::env(HOLD_NEAR)] ? $::env(HOLD_NEAR) : 20.0}]
if {[catch {compare_hold_classes $::env(HOLD_ESTIMATED) $::env(HOLD_EXTRACTED) $near} message]} {
    puts "hold-compare: FAIL $message"
    exit 1
}
