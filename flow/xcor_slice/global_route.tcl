# Global route layer room

# Ease the reserve on the lower layers for the slice
# The shared settings hold back two thirds of Metal2, which left about 200 gcell edges over capacity in the
# east column. With these the first route ends without overflow and detailed routing stays clean.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.10
