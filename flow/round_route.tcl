# ------------------------------------------------------------------
# round_route.tcl: detailed route of a post-route round of the base
# ------------------------------------------------------------------

# The round ROUND_NAME reads its open database ROUND_OPEN, whose changed
# nets have no wires and whose global routes are new, and writes
# ROUND_OUT. The router runs on the whole block with every other wire
# regular, so that it applies every rule between each new wire and each
# neighbour and may move a neighbour to meet it. A route that holds the
# untouched wires as special wiring leaves corner-spacing and end-of-line
# violations against them, which the router does not check against
# special wiring.
source [file join [file dirname [info script]] settings.tcl]
# The route is the only job of its stage and takes about 25 GB, so no
# second route runs beside it; twelve threads leave three cores free. The
# count is fixed, so that a route repeats exactly.
set_thread_count 12

set name    $::env(ROUND_NAME)
set reports $build_dir/reports
file mkdir $reports
read_db $::env(ROUND_OPEN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ---------------------------------------------------------------- earlier attempts

# The router can stop with DRT-1231 on a pin of a cell that the round did
# not touch. Each attempt then starts again from the open database in a
# new session, with the signal wires of every such cell taken out as well.
# Clock wires stay, since rerouting a clock net left spacing errors
# against the rails. The last attempt takes out every signal wire and
# keeps the global routes.
set no_access_file $reports/${name}_no_access.txt
set no_access {}
if {[file exists $no_access_file]} {
    set stream [open $no_access_file]
    set no_access [split [string trim [read $stream]] "\n"]
    close $stream
}

set cleared 0
if {[info exists ::env(ROUND_CLEAR_ALL)]} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
} else {
    foreach inst_name $no_access {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "$name: $inst_name of DRT-1231 not found"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
}
puts "$name: [llength $no_access] cells without access before, wires of $cleared nets taken out"

# ---------------------------------------------------------------- detailed route

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> inst_name]} {
        set stream [open $no_access_file a]
        puts $stream $inst_name
        close $stream
        puts "$name: DRT-1231 on $inst_name"
        exit 2
    }
    error $message
}

# A violation that the router leaves is not repaired by a later stage.
# The database is still written, so that the build reaches the sign-off
# run, whose routing check fails on it; the count stands in the round's
# report and in the stage's log.
if {![file exists $reports/${name}_drc.rpt]} {
    error "$name: the router wrote no violation report"
}
set stream [open $reports/${name}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set stream [open $reports/${name}_route.txt w]
puts $stream "$name: router violations $violations (report ${name}_drc.rpt)"
close $stream
if {$violations} {
    puts "$name: MISS: $violations router violations left (report $reports/${name}_drc.rpt)"
} else {
    puts "$name: routed with 0 router violations"
}

check_antennas -report_file $reports/${name}_antennas.txt
write_db $::env(ROUND_OUT)
