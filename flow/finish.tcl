# ------------------------------------------------------------------
# finish.tcl: fill, final database, DEF, GDS and layout picture
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The base finishes its second ECO round, and the functional ECO its own
# stage (FINISH_FROM).
set finish_from 6_4_eco_nets
if {[info exists ::env(FINISH_FROM)]} {
    set finish_from $::env(FINISH_FROM)
}
read_db $build_dir/$finish_from.odb

set final_dir $build_dir/final
file mkdir $final_dir

# ---------------------------------------------------------------- fill

# Decap and fill went in before detailed routing. Gaps that an ECO left
# take plain fill of their neighbours' threshold voltage, whose only metal
# is the rails, and the taps stay.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose

# ---------------------------------------------------------------- database and DEF

write_db  $final_dir/ofd.odb
write_def $final_dir/ofd.def

# ---------------------------------------------------------------- GDS

# KLayout reads the DEF with the platform's layer map, which the technology
# file holds, and takes each cell's layout from the kit's GDS. The LEF
# paths in that file count from the DEF's folder, or the vias are lost.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform_dir/lef/$sram_master.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $final_dir/ofd.lyt \
    --lef-files {*}$lefs --reference-dir $final_dir

# The kit has no layout of the SRAM, whose cell stays empty in the GDS.
set gds_files [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) $sram_master
exec klayout -zz -rd design_name=ofd -rd in_def=$final_dir/ofd.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$final_dir/ofd.gds -rd tech_file=$final_dir/ofd.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ---------------------------------------------------------------- picture

exec klayout -zz -rd gds=$final_dir/ofd.gds -rd layers=$platform_dir/KLayout/asap7.lyp \
    -rd picture=$final_dir/ofd.png -r [file join [file dirname [info script]] layout_picture.py] >@ stdout 2>@ stderr
