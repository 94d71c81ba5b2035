# GLOBAL ROUTE LAYERS
# The platform reserves a quarter of every layer's tracks. In run r1 global
# route used M2 at 47%, M3 at 39% and M4 at 35%, but M5 and M6 at 12% and 11%,
# and four fifths of the first detailed route's violations lay on M2 and M3
# (runs/r1-first-route.rst). More of the lower layers is held back here, so
# that longer wires climb to M5 and M6. The placer keeps the platform's
# setting, which the floorplan reads.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M6 0.15
