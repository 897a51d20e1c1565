# Global-route capacity per layer
# Metal2 carries most pin access and the rails' vias, so it gets the largest reduction in the partition. The top's
# bank channel and partition buses need the lower layers' tracks, so the top keeps more of them.
# The top's router may end with overflow, which the detailed router is left to clear: top-cts-2 still had overflow
# over the lower bank that covers partition 1's bus pins after 29 iterations, and no floorplan without it was found
# (top-place-8).
set ::grt_iterations 50
set ::grt_allow_congestion {}
if {$::env(LEVEL) eq "vsr_top"} {
    set ::grt_iterations 30
    set ::grt_allow_congestion -allow_congestion
    set_global_routing_layer_adjustment Metal2 0.4
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    set_global_routing_layer_adjustment TopMetal1 0.15
} else {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}
