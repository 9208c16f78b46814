# ------------------------------------------------------------------
# floorplan.tcl: core size, SRAM bank pairs, pins and taps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/2_1_scan.odb
source [file join [file dirname [info script]] libraries.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- core size

set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_height  0.270
set site_width  0.054
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $core_aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_height * $core_aspect_ratio / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# ---------------------------------------------------------------- SRAM bank pairs

# Pair k holds bank k of store 0 on the left and of store 1 on the right.
# Their pin edges face the shared channel, and both are flipped in y so that
# rd_out, at the bottom of the macro's own view, comes to the top next to the
# logic. The pairs stand back to back, centred on the south edge, which
# leaves the west and east ends to ingress and egress.
set sram_width  [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set pair_width  [expr {2 * $sram_width + $sram_channel}]
set pair_pitch  [expr {$pair_width + 2 * $sram_halo_x}]
set band_width  [expr {4 * $pair_pitch - 2 * $sram_halo_x}]
if {[llength $srams] != 8 || $band_width > $core_width || $sram_height > $core_height} {
    error "floorplan: [llength $srams] SRAMs in a band of $band_width um do not fit a core $core_width um wide"
}
set band_left [expr {$core_margin + floor(($core_width - $band_width) / 2 / $site_width) * $site_width}]

foreach inst $srams {
    if {![regexp {u_store([01])\.banks\\?\[([0-3])\\?\]} [$inst getName] -> store bank]} {
        error "floorplan: [$inst getName] is no bank of a store"
    }
    set x [expr {$band_left + $bank * $pair_pitch}]
    if {$store == 0} {
        set orientation R180
    } else {
        set x [expr {$x + $sram_width + $sram_channel}]
        set orientation MX
    }
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation $orientation
}

# ---------------------------------------------------------------- pins

# Ingress and egress take the side edges above the SRAMs, in bus order from
# south to north, with the handshake at the north end nearest the clock
# root. The register port sits west of the clock on the north edge, and
# the test ports east of it.
proc port_names {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

set band_top  [expr {$core_margin + $sram_height + $sram_halo_y}]
set side_pins [format "%.3f-%.3f" $band_top [expr {$die_height - $core_margin}]]

set ingress [concat [port_names $block s_axis_tdata*] s_axis_tlast s_axis_tvalid s_axis_tready]
set egress  [concat [port_names $block m_axis_tdata*] [port_names $block m_axis_tuser*] m_axis_tlast m_axis_tvalid m_axis_tready]
set register [concat [port_names $block reg_wdata*] [port_names $block reg_addr*] reg_we reg_req \
                     reg_ack [port_names $block reg_rdata*] reg_rst_n reg_clk]
set test     [concat core_rst_n scan_en [port_names $block scan_in*] [port_names $block scan_out*]]

# The clock sits on the M5 track nearest the middle of the north edge.
set middle [expr {round(($die_width / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer $pin_layer_top -location [list $middle $die_height] \
    -pin_size {0.024 0.240} -force_to_die_boundary

set_io_pin_constraint -group -order -region left:$side_pins  -pin_names $ingress
set_io_pin_constraint -group -order -region right:$side_pins -pin_names $egress
set_io_pin_constraint -group -order -region [format "top:%.3f-%.3f" [expr {0.20 * $die_width}] [expr {0.48 * $die_width}]] -pin_names $register
set_io_pin_constraint -group -order -region [format "top:%.3f-%.3f" [expr {0.52 * $die_width}] [expr {0.80 * $die_width}]] -pin_names $test
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_top -min_distance 0.192

# ---------------------------------------------------------------- taps and keep-outs

# Rows are cut around each SRAM by its halo. Endcaps are taps too, so every
# row segment beside a macro starts and ends on a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------- ties

foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    lassign [split $tie /] cell pin
    if {[llength [get_cells -quiet -filter "ref_name == $cell" *]]} {
        set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
        repair_tie_fanout -separation $tie_separation $library/$cell/$pin
    }
}

write_db $build_dir/2_floorplan.odb
