# Routing capacity in a partition
# Detailed routing of the ticket unit spent most of its 3.75 h on end-of-line keep-outs at
# the cells' pins on M2 (7,764 of 24,158 violations after the first pass) with the
# platform's 25% reduction on every layer, while M5 and M6 stayed lightly used; the slice's
# 3.5 h went the same way (records ticket_route_1 and slice_route_1). M2 and M3 keep more
# room for pin access here, and the layers above give more of theirs.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.15
