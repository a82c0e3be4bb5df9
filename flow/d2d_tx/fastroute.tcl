set_global_routing_layer_adjustment M2-M7 0.25
# M2 carries most of the detailed router's violations, so less of it is offered
set_global_routing_layer_adjustment M2 0.5
set_routing_layers -signal M2-M7 -clock M6-M7
