# -----------------------------------------------------------------------------
# fastroute.tcl  Top routing layers and global-route capacity
# -----------------------------------------------------------------------------

# Signals route on M2 to M7 and clocks from M4 up. The stock 25% capacity
# reserve left the corner of the south SRAM row by the west area at 152%
# demand on 2% of the die, so the reserve is 15%.
set_global_routing_layer_adjustment M2-M7 0.15
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
