# Metal2 carries the cells' pin access, so the global router leaves most of it to the
# detailed router, and Metal3 part of it. Metal5 is offered whole, because over the buffer
# columns it is the only signal layer and every net between sections crosses there.
# These are set only now, since the routability-driven placer reads the same adjustments
# and would inflate the cells for them.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
