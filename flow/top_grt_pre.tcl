# Routing capacity in the band
# The crossbar at the centre of the band overflowed global routing by 5 to 15% of the
# horizontal capacity with the platform's 25% reduction on every layer. The upper layers
# carry no cell pins, so they keep 10%; M2 and M3 keep the platform's margin for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
