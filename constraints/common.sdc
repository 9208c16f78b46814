# ------------------------------------------------------------------
# common.sdc: uncertainty, drivers, loads and derates of every mode
# ------------------------------------------------------------------

# ---------------------------------------------------------------- clocks

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 4  [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# ---------------------------------------------------------------- derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------- ideal or built tree

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
