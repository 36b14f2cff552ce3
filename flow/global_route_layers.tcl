# LAYER ADJUSTMENTS
# Set here rather than in FASTROUTE_TCL, because the placer reads that file
# too and inflates cells by the same amounts. Metal2 carries the pin access
# and is reduced most to keep detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
