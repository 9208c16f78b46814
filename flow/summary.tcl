# ------------------------------------------------------------------
# summary.tcl: slack, skew and latency figures of a stage
# ------------------------------------------------------------------

# One line per corner with setup and hold in ps, then the clock figures.
# The stage name leads every line, so the logs can be searched by stage.
proc report_stage_summary {stage file} {
    set stream [open $file a]
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $stream [format "%s: %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $stage $corner {*}$values]
    }
    # Register clock pins only; the clock gates' own pins are no sinks.
    set latencies [::clock_arrival::latencies]
    foreach clock {core_clk reg_clk} {
        foreach corner {SS FF} {
            set times [lsort -real [lmap {pin corners} [dict get $latencies $clock] {
                sta::time_sta_ui [dict get $corners $corner]
            }]]
            puts $stream [format "%s: %s %s clock arrival mean %.1f min %.1f max %.1f skew %.1f ps" $stage $clock $corner \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end] \
                [expr {[lindex $times end] - [lindex $times 0]}]]
        }
    }
    close $stream
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end >> $file
}
