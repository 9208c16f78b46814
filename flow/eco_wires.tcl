# ------------------------------------------------------------------
# eco_wires.tcl: wire shapes and net lists of ECO rounds
# ------------------------------------------------------------------

# Shapes of a wire as {via VIA X Y} or {box LAYER X0 Y0 X1 Y1}, the via
# a tech via or a block via
proc wire_shapes {wire} {
    set shapes {}
    set itr   [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set point [$shape cget -point]
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Highest routing level that a net's wires reach, 0 without wires
proc wire_top {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set level 0
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            set layer [[lindex $shape 1] getTopLayer]
        } else {
            set layer [lindex $shape 1]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

# The round's nets to route, name and reason a line. Names keep their
# escapes, so the lines are split rather than read as lists.
proc read_route_nets {path} {
    set route_nets {}
    set stream [open $path]
    foreach line [split [string trim [read $stream]] "\n"] {
        lassign [split $line " "] net_name reason
        dict set route_nets $net_name $reason
    }
    close $stream
    return $route_nets
}

# The lines of a list file, none if it does not exist
proc read_list {path} {
    if {![file exists $path]} {
        return {}
    }
    set stream [open $path]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    return $names
}
