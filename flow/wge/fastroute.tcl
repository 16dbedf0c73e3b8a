# =============================================================================
# fastroute.tcl    Global-route layers and capacity of the top
# =============================================================================
# The spine above the notch is 19.44 um tall and carries the activation
# words and the drain queues of lanes 0 and 1 side by side with the tree.
# With the platform's 25% capacity reduction on every layer the global
# router left one track short at each of a few cells there, so the upper
# layers keep 10%. M2 and M3 hold the cells' pin access: with 10% there the
# detailed router's first pass left 16,778 violations, most of them on M2
# and M3 in the densely placed drain queues, so the global router is kept
# off them.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Scan inputs stay out of this stage's hold repair: they were repaired at
# their own margin after the tree, and the ECO repairs them again on
# extracted parasitics.
source $::env(FLOW_COMMON_DIR)/scan_hold.tcl
hold_repair_without_scan
