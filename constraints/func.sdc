# ------------------------------------------------------------------
# func.sdc: functional mode, core_clk 1.0 GHz and reg_clk 250 MHz
# ------------------------------------------------------------------

# ---------------------------------------------------------------- clocks

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk  -period 4000 [get_ports reg_clk]

# Scan is off in this mode: every scan flop takes D and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg  [at_mean_arrival reg_clk]

# ---------------------------------------------------------------- core_clk: ingress

set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core -max 400 $ingress_inputs
set_input_delay  {*}$core -min 0   $ingress_inputs
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0   [get_ports s_axis_tready]

# ---------------------------------------------------------------- core_clk: egress

set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay  {*}$core -max 450 [get_ports m_axis_tready]
set_input_delay  {*}$core -min 0   [get_ports m_axis_tready]
set_output_delay {*}$core -max 450 $egress_outputs
set_output_delay {*}$core -min 0   $egress_outputs

# ---------------------------------------------------------------- core_clk: test

set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 500 $core_scan_inputs
set_input_delay  {*}$core -min 0   $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0   $core_scan_outputs

# ---------------------------------------------------------------- reg_clk: register port

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg -max 2000 $register_inputs
set_input_delay  {*}$reg -min 0    $register_inputs
set_output_delay {*}$reg -max 2000 $register_outputs
set_output_delay {*}$reg -min 0    $register_outputs

# ---------------------------------------------------------------- reg_clk: test

set_input_delay  {*}$reg -max 2000 [get_ports {scan_in[8]}]
set_input_delay  {*}$reg -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$reg -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$reg -min 0    [get_ports {scan_out[8]}]

# ---------------------------------------------------------------- resets

# Each reset port is asynchronous and feeds only the two-flop synchronizer
# of its own domain. The zero input delay only gives the timer a start, and
# the path is bounded to one period of that clock with no hold check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$reg  0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ---------------------------------------------------------------- crossings

# The register handshake is the only traffic between the clocks. Request and
# acknowledge pass two-flop synchronizers, and address, data and read data
# stay in their source registers for the whole handshake, so each crossing
# is bounded to one period of the capturing clock without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
