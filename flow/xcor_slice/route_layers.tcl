# Routing layers

set_routing_layers -signal Metal2-Metal5

# Reserve room on the lower layers
# Metal2 carries most pin access, so it gets the largest share held back.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
