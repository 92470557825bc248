# Global routing resources of the top

# A quarter of every signal layer's tracks is held back for the detailed
# router. Clock nets stay on M5 to M7, where the tree was estimated.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M5-M7
