# ------------------------------------------------------------------
# cts_repair.tcl: timing repair on the built tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] hold_classes.tcl]

read_db $build_dir/5_2_restitch.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set_wire_rc -clock -layer M5

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

set reports $build_dir/reports
file mkdir $reports

# Port delays count from the mean arrival, measured on the estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
estimate_parasitics -placement
report_stage_summary cts_restitched $reports/cts_summary.txt

# ---------------------------------------------------------------- timing repair

# Setup is repaired in the functional mode. With the channel branches,
# detailed routing no longer adds setup margin (+3.8 ps at global route,
# +4.0 ps routed in run cts-channels), so repair keeps 20 ps in hand here
# and again on global routes.
# For hold, scan_en is left free, so that the shift paths through SI are
# repaired along with the functional ones. Sign-off then holds scan_en in
# each mode. The hold margin covers what an input loses from this estimate
# to the extracted layout. In run trial 1.1-b the inputs repaired to within
# 25 ps of zero lost at most 15.6 ps (SRAM inputs, 99% within 11.1 ps),
# 18.0 ps (D, 99% within 10.6 ps) and 14.2 ps (SI, 99% within 2.2 ps), and
# 6 of 30,263 endpoints ended below 5 ps extracted at FF. The kit's delay
# cells (HB*xp67) are barred with the other fractional drives, but hold
# repair may use them: they take less than half the buffers that BUFx2
# alone would.
set setup_margin 20
set hold_margin  15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
open_shift_paths
unset_dont_use [get_lib_cells {HB*_ASAP7*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use [get_lib_cells {HB*_ASAP7*}]
close_shift_paths
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_stage_summary cts_repaired $reports/cts_summary.txt
report_checks -path_delay max -group_path_count 10 -format summary -digits 1 > $reports/cts_worst_paths.txt
report_checks -path_delay min -group_path_count 10 -format summary -digits 1 >> $reports/cts_worst_paths.txt
report_cell_usage -file $reports/cts_cells.txt
write_hold_classes $reports/hold_classes_cts.txt

write_db $build_dir/5_2_cts.odb
