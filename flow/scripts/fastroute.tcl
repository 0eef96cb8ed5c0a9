# Global routing layers and capacities

# Signals use M2 to M7 and the clock tree M5 to M7, above the cell pins and
# the M1 rails.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 carries the pin access of every cell and the rail vias, so the global
# router leaves it half of its tracks. M3 gives up a third for the access
# stubs that leave M2. M4 to M7 lose only what the supply straps and the M7
# blockages take, which the router already counts, plus a margin of 0.2 for
# detailed routing to move wires around vias.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
