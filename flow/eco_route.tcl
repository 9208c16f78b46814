# ------------------------------------------------------------------
# eco_route.tcl: detailed route of an ECO round
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 8

# The round ECO_NAME reads its open database ECO_OPEN and writes ECO_OUT.
set name    $::env(ECO_NAME)
set reports $build_dir/reports
read_db $::env(ECO_OPEN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ---------------------------------------------------------------- earlier attempts

# The router can stop with DRT-1231 on a pin of a cell that the round did
# not touch (an SI pin in run trial 1.1-b, 39 um from every changed cell).
# Each attempt then starts again from the open database in a new session,
# with the signal wires of every such cell taken out as well. Clock wires
# stay, since rerouting a clock net left spacing errors against the rails.
# The last attempt takes out every wire and keeps the global routes.
set no_access_file $reports/${name}_no_access.txt
set no_access {}
if {[file exists $no_access_file]} {
    set stream [open $no_access_file]
    set no_access [split [string trim [read $stream]] "\n"]
    close $stream
}

set cleared 0
if {[info exists ::env(ECO_CLEAR_ALL)]} {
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

# The round must leave no router violation, since nothing later repairs one.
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

set stream [open $reports/${name}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations} {
    error "$name: $violations router violations left (report $reports/${name}_drc.rpt)"
}

check_antennas -report_file $reports/${name}_antennas.txt
write_db $::env(ECO_OUT)
