# The spine ports' register bands at the foot of the inner edge ran one or two
# horizontal tracks over at the stock 25%. M4 and M5 are offered a little more;
# offered whole, they let the global router put more wire into those bands than
# the detailed router could place.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
