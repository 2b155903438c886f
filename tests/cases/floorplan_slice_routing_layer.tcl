# The flow settings let signals route up to M7.
set max_routing_layer M7
