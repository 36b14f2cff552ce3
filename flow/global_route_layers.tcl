# LAYER ADJUSTMENTS
# Set here rather than in FASTROUTE_TCL, because the placer reads that file
# too and inflates cells by the same amounts. Metal2 carries the pin access
# and is reduced most to keep detailed routing short. A variant may give its
# own values in GRT_LAYER_ADJUSTMENTS (layer and adjustment pairs).
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)] && $::env(GRT_LAYER_ADJUSTMENTS) ne ""} {
    set adjustments [dict merge $adjustments $::env(GRT_LAYER_ADJUSTMENTS)]
}
dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
