# ------------------------------------------------------------------
# scan.tcl: scan flop replacement and clock gate test enables
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $build_dir/synth/ofd.v
link_design ofd

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]

# ---------------------------------------------------------------- scan flops

# SDFHxN has the function of DFFHQNxN while SE is low. Until the chains are
# stitched, SE takes scan_en and SI takes the flop's own QN, so that no
# input floats and shift toggles each flop in place.
set flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set name  [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data  [[$inst findITerm D] getNet]
    set out   [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
        set out [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D]   connect $data
    [$flop findITerm QN]  connect $out
    [$flop findITerm SI]  connect $out
    [$flop findITerm SE]  connect $scan_en
    incr flops
}

# ---------------------------------------------------------------- clock gates

set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_en} {
        $enable disconnect
        $enable connect $scan_en
    }
    incr gates
}

# Synthesis tied the gates' test enables low, and those tie cells may now
# drive nothing.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# ---------------------------------------------------------------- checks

set plain [lmap inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} { $inst getName } else { continue }
}]
if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin: [lrange $plain 0 4]"
}
puts "scan: $flops flops replaced, $gates clock gates on scan_en"

write_db $build_dir/2_1_scan.odb
