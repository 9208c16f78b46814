# ------------------------------------------------------------------
# views.tcl: abstract, timing models, netlist, SPEF and SDC
# ------------------------------------------------------------------

# One session per view: SS and FF write that corner's Liberty model and
# SPEF, func and shift write that mode's SDC. With several corners loaded,
# a model takes the slow corner's clock-to-output at the fast one.
source [file join [file dirname [info script]] settings.tcl]

set view      $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final/ofd.odb
set corners [expr {$view eq "FF" ? "FF" : "SS"}]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set ::clock_tree_built 1

# ---------------------------------------------------------------- SDC per mode

if {$view in {func shift}} {
    read_spef $views_dir/ofd_SS.spef
    read_sdc [file join [file dirname [info script]] .. constraints $view.sdc]
    write_sdc -digits 3 $views_dir/ofd_$view.sdc
    exit
}

# ---------------------------------------------------------------- parasitics

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ofd_$view.spef
read_spef $views_dir/ofd_$view.spef

# ---------------------------------------------------------------- timing model

# The model is characterized over the input slew and output load, so the
# SDC's driving cells are left out of it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name ofd_$view -cell_name ofd $views_dir/ofd_$view.lib

# ---------------------------------------------------------------- abstract and netlist

if {$view eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/ofd.lef
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $views_dir/ofd.v
}
