# ------------------------------------------------------------------
# signoff_derates.tcl: sign-off derates at ideal ports
# ------------------------------------------------------------------

# The common constraints without their driving cells and uncertainty, for
# timing from ideal edges at the ports. The clocks must exist already.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. constraints common.sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_clock_uncertainty 0 [all_clocks]
set_clock_groups -asynchronous -group core_clk -group reg_clk
