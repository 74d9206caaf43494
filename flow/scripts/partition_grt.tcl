# Routing capacity that the global router may plan on, per layer
# With the platform's 0.25 on every layer, the lane's global route put 47%
# of M3 and 7% of M6 to use, and the detailed router's markers were nearly
# all on M2 and M3. M2 and M3 carry the cells' pin access, so they keep
# more in reserve, and the upper layers, with few pins, less.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1
