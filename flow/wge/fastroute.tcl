# =============================================================================
# fastroute.tcl    Global-route layers and capacity of the top
# =============================================================================
# The spine above the notch is 19.44 um tall and carries the activation
# words and the drain queues of lanes 0 and 1 side by side with the tree.
# With the platform's 25% capacity reduction on every layer the global
# router left one track short at each of a few cells there; the top's rows
# are sparsely filled, so a 10% reduction keeps enough room for the
# detailed router.
set capacity_reduction 0.10
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $capacity_reduction
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
