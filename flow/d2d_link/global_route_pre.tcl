# The spine ports' register regions at the foot of the inner edge ran one or two
# horizontal tracks over at the stock 25% on every layer, while M4 sat at 38%, so
# M4 and M5 are offered nearly whole and M2 keeps its reserve for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.1
