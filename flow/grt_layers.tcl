# Global-route capacity per layer
# Metal2 carries most pin access and the rails' vias, so it gets the largest reduction in the partition. The top's
# bank channel and partition buses need the lower layers' tracks, so the top keeps more of them.
# The top's router may end with overflow, which the detailed router is left to clear. Its upper layers carry no
# pin access outside the bank channel, so they keep nearly all their tracks: with Metal4 to TopMetal1 at 0.15, the
# 30-iteration route of top-cts-5 ended with 959 of overflow, and with these figures with 390.
set ::grt_iterations 50
set ::grt_allow_congestion {}
if {$::env(LEVEL) eq "vsr_top"} {
    set ::grt_iterations 30
    set ::grt_allow_congestion -allow_congestion
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.1
    set_global_routing_layer_adjustment Metal4 0.05
    set_global_routing_layer_adjustment Metal5 0.05
    set_global_routing_layer_adjustment TopMetal1 0.05
} else {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}
