# Global routing resources
# Metal2 carries most pin access, so it keeps the most headroom. Revision B's
# east column, where the slot band meets the frame band beside the middle
# row, overflowed by one track with 0.65 on Metal2 and then with 0.15 on
# Metal4, so those two are set a little lower.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
