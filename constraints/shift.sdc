# ------------------------------------------------------------------
# shift.sdc: scan shift mode, both clocks at 100 MHz
# ------------------------------------------------------------------

# ---------------------------------------------------------------- clocks

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

# Shift holds the enable high: every scan flop takes SI and every clock gate
# passes the clock.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg  [at_mean_arrival reg_clk]

# ---------------------------------------------------------------- core_clk ports

set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready core_rst_n
                            scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ---------------------------------------------------------------- reg_clk ports

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[8]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay  {*}$reg -max 5000 $reg_inputs
set_input_delay  {*}$reg -min 0    $reg_inputs
set_output_delay {*}$reg -max 5000 $reg_outputs
set_output_delay {*}$reg -min 0    $reg_outputs

# ---------------------------------------------------------------- crossings

# The tester drives the two clocks from separate ports and no chain crosses
# between them. The functional handshake paths stay asynchronous, so each is
# bounded to one shift period of the capturing clock without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
