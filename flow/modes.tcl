# ------------------------------------------------------------------
# modes.tcl: shift-mode paths opened for repair
# ------------------------------------------------------------------

# Repair runs on the functional constraints, which hold scan_en at 0 and
# drop the hold of the reset ports. Shift mode times both, through SI and
# from the ports, so they are opened while hold and electrical repair run.
proc open_shift_paths {} {
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n}]
}

# The reset ports are asynchronous in the functional mode.
proc close_shift_paths {} {
    set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
    set_case_analysis 0 [get_ports scan_en]
}
