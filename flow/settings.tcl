# ------------------------------------------------------------------
# settings.tcl: floorplan, grid and placement settings of ofd
# ------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------- floorplan

# Utilization counts standard cells after scan replacement and the SRAMs.
set core_utilization  0.52
set core_aspect_ratio 1.25
set core_margin       2.16
set site_name         asap7sc7p5t

set sram_master       fakeram_256x128
set sram_channel      12.0
set sram_halo_x       1.08
set sram_halo_y       2.16

set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

# ---------------------------------------------------------------- pins

set pin_layer_side    M4
set pin_layer_top     M5

# ---------------------------------------------------------------- routing

# M1 serves pin access only, so signal routing starts on M2.
set signal_layers     M2-M7
set clock_layers      M4-M7
set supply_pin_layer  M9

# ---------------------------------------------------------------- placement

# Below the stock 0.60, so that the crossbar spreads into the logic band's
# empty corners instead of packing its row and column selects.
set place_density     0.50
set tie_separation    2.0
