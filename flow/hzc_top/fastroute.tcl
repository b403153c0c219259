# ============================================================================
# fastroute.tcl : top global routing layers and reserve
# ============================================================================

# The spine is mostly a wiring channel. Between the third and fourth
# partition columns about 700 nets run along it (responses to the collector,
# requests and updates to the east partitions), and with the stock reserve of
# 25% on every layer global routing needed 30 extra iterations there
# (run 025). M2 and M3 keep that reserve for cell pins, M4 to M7 keep 10%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
