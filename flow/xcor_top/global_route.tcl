# Top global route preparation

# Ease the reserve on the lower layers
# The strips carry the beam broadcast and the readout buses on Metal2 to Metal5 with few pins below,
# so less room is held back there than in the slice.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
