# Before global routing

# Layer adjustments
# The platform reserves a quarter of every layer. M2 and M3 carry the cells'
# pin access and keep that reserve. M4 to M7 carry no cell pins and keep less,
# which the base needs over the descriptor queue's first array and beside the
# keep-out, where only the horizontal layers cross the north band.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
