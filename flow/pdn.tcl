# ------------------------------------------------------------------
# pdn.tcl: power grid from M1 rails to the M9 supply pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/2_floorplan.odb
source [file join [file dirname [info script]] libraries.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513

# M7 also carries signals, so its straps stand far apart.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 21.60 -offset 3.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 21.60 -offset 3.000

# The kit's deck wants 45 nm between V6 and V7 cuts and a wider pitch on V8
# than pdngen's via arrays give, so those connections set their cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- SRAM grid

# The SRAM's supply pins are M4 stripes across its width. M5 straps over
# each macro pick them up and meet the core's M6.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- checks

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
