# ------------------------------------------------------------------
# corners.tcl: slow and fast Liberty views for repair
# ------------------------------------------------------------------

set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Some cells time an arc from their output, which Liberty allows.
suppress_message STA 1212

# Both corners share the kit's single set of extraction rules, so they
# differ in their cells alone. A session may load one corner alone.
if {![info exists corners]} {
    set corners {SS FF}
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $liberty_dir/fakeram_256x128.lib
}
