# ------------------------------------------------------------------
# idle_power.tcl: idle and full-load standard-cell power
# ------------------------------------------------------------------

set ratio_max_pct     15.0
set annotated_min_pct 95.0

proc fail {message} {
    puts "idle-power: FAIL $message"
    exit 1
}

foreach name {FLOW_HOME NETLIST SPEF NO_SPEF LOAD_SAIF IDLE_SAIF SCOPE LOAD_WINDOW IDLE_WINDOW} {
    if {![info exists ::env($name)]} {
        fail "$name is not set, so run scripts/idle_power.sh"
    }
}

# ---------------------------------------------------------------- design

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir  $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# Typical corner, the one at which the SRAM's power is given
suppress_message STA 1212
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib.gz]
    }
    read_liberty [glob $liberty_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_*.lib]
}
read_liberty $liberty_dir/fakeram_256x128.lib

read_verilog $::env(NETLIST)
link_design ofd
read_sdc constraints/func.sdc

# The kit's extraction rules hold a single corner, so the SPEF that the
# views write for SS carries the same wires as a typical one would.
set parasitics 0
if {$::env(SPEF) ne "" && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics 1
}

set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $srams] != 8} {
    fail "[llength $srams] SRAMs in $::env(NETLIST), not 8"
}

# ---------------------------------------------------------------- windows

# SRAM power is left out, because the specification counts it as 3 mW for
# each SRAM from a typical-only view.
proc standard_cell_mw {saif} {
    read_saif -scope $::env(SCOPE) $saif

    sta::redirect_string_begin
    report_activity_annotation
    set report [sta::redirect_string_end]
    if {![regexp -line {^saif\s+(\d+)} $report -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $report -> missing]} {
        fail "unrecognised activity annotation report:\n$report"
    }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    puts [format "idle-power: %s annotates %.1f%% of pins" [file tail $saif] $share]
    if {$share < $::annotated_min_pct} {
        fail [format "%s annotates %.1f%% of pins, below %.0f%%" $saif $share $::annotated_min_pct]
    }

    puts "Power over [file tail $saif]"
    report_power

    set scene [sta::cmd_scene]
    set total [lindex [sta::design_power $scene] 3]
    set sram 0.0
    foreach inst $::srams {
        set sram [expr {$sram + [lindex [sta::instance_power $inst $scene] 3]}]
    }
    return [expr {1e3 * ($total - $sram)}]
}

set load_mw [standard_cell_mw $::env(LOAD_SAIF)]
set idle_mw [standard_cell_mw $::env(IDLE_SAIF)]
if {$load_mw <= 0.0} {
    fail "no full-load power"
}
set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]

puts "idle-power: load window $::env(LOAD_WINDOW) ns, idle window $::env(IDLE_WINDOW) ns"
puts [format "idle_power_mw %.3f" $idle_mw]
puts [format "load_power_mw %.3f" $load_mw]
puts [format "idle_ratio_pct %.2f" $ratio_pct]

# ---------------------------------------------------------------- verdict

set failed 0
if {!$parasitics} {
    if {$::env(NO_SPEF)} {
        puts "idle-power: note no parasitics were read (--no-spef), so this is not a sign-off figure"
    } else {
        puts "idle-power: FAIL parasitics missing ([expr {$::env(SPEF) eq "" ? "no SPEF given" : "$::env(SPEF) not found"}])"
        set failed 1
    }
}
if {$ratio_pct > $ratio_max_pct} {
    puts [format "idle-power: FAIL idle power is %.2f%% of full load, above %.0f%%" $ratio_pct $ratio_max_pct]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "idle-power: pass"
