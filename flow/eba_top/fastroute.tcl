# eba_top global routing layers and capacities
# Signals use 14% of the tracks on M2 to M7, but the pools' pin edges and the egress logic in the
# south band are dense. Every track counts as free: with the stock 0.25 held back on each layer
# the global routes kept 20 to 60 tracks over, at 0.15 some 15 to 20, and at 0.05 still 2 to 10
# (T-5).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
