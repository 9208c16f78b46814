# ------------------------------------------------------------------
# libraries.tcl: slow-corner Liberty views of every stage
# ------------------------------------------------------------------

set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Some cells time an arc from their output, which Liberty allows.
suppress_message STA 1212

# Standard cells first, so that the session keeps their ps and fF units.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $liberty_dir/fakeram_256x128.lib
