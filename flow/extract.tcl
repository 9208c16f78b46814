# ------------------------------------------------------------------
# extract.tcl: parasitics of a routed stage's database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
set corners SS
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
