# ------------------------------------------------------------------
# parasitics.tcl: wire estimates and routing layers
# ------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid's own drop
# analysis. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
