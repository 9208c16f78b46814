# ------------------------------------------------------------------
# vt_mix.tcl: threshold-voltage mix of the standard cells
# ------------------------------------------------------------------

set slvt_max_pct 28.0
set rvt_min_pct  35.0
set spare_prefix spare_

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "vt-mix: FAIL no database loaded (openroad -exit -db DATABASE scripts/vt_mix.tcl)"
    exit 1
}

# ---------------------------------------------------------------- count

# Fill, decap and tap cells carry no logic. ASAP7 gives fill and decap the
# class CORE SPACER and taps CORE WELLTAP, and the taps also serve as row
# endcaps, so the classes and the master names are both excluded. Macros are
# no standard cells.
set excluded_types   {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                      ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set excluded_masters {FILLER* DECAP* TAPCELL*}

array set count {R 0 L 0 SL 0}
array set spares {R 0 L 0 SL 0}
array set skipped {}
set unknown  {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {[$master isBlock] || $type in $excluded_types} {
        incr skipped($type)
        continue
    }
    set physical 0
    foreach pattern $excluded_masters {
        if {[string match $pattern $name]} {
            set physical 1
        }
    }
    if {$physical} {
        incr skipped($type)
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown "[$inst getName] ($name)"
        continue
    }
    incr count($flavour)
    if {[string match ${spare_prefix}* [$inst getName]]} {
        incr spares($flavour)
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}

# ---------------------------------------------------------------- report

if {[llength $unknown]} {
    puts "vt-mix: FAIL [llength $unknown] cells of no known threshold flavour: [lrange $unknown 0 4]"
    exit 1
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
    puts "vt-mix: FAIL no standard cells in [$block getName]"
    exit 1
}

foreach type [lsort [array names skipped]] {
    puts "vt-mix: $skipped($type) instances of class $type not counted"
}
if {$unplaced} {
    puts "vt-mix: note $unplaced of $total cells are not placed yet, so the mix is that of the netlist"
}
puts [format "vt_cells %d" $total]
puts [format "vt_rvt_cells %d" $count(R)]
puts [format "vt_lvt_cells %d" $count(L)]
puts [format "vt_slvt_cells %d" $count(SL)]

set slvt_pct [expr {100.0 * $count(SL) / $total}]
set rvt_pct  [expr {100.0 * $count(R) / $total}]
set lvt_pct  [expr {100.0 * $count(L) / $total}]
puts [format "vt_slvt_pct %.1f" $slvt_pct]
puts [format "vt_lvt_pct %.1f" $lvt_pct]
puts [format "vt_rvt_pct %.1f" $rvt_pct]

# Mix without spares
set spare_total [expr {$spares(R) + $spares(L) + $spares(SL)}]
set rest [expr {$total - $spare_total}]
puts [format "vt_spare_cells %d" $spare_total]
puts [format "vt_cells_without_spares %d" $rest]
if {$rest > 0} {
    foreach {label flavour} {slvt SL lvt L rvt R} {
        puts [format "vt_%s_pct_without_spares %.1f" $label [expr {100.0 * ($count($flavour) - $spares($flavour)) / $rest}]]
    }
}

# ---------------------------------------------------------------- verdict

set failed 0
if {$slvt_pct > $slvt_max_pct} {
    puts [format "vt-mix: FAIL SLVT is %.1f%% of cells, above %.0f%%" $slvt_pct $slvt_max_pct]
    set failed 1
}
if {$rvt_pct < $rvt_min_pct} {
    puts [format "vt-mix: FAIL RVT is %.1f%% of cells, below %.0f%%" $rvt_pct $rvt_min_pct]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "vt-mix: pass"
