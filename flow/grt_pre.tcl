# Global-route capacity by layer, read before global routing.
# With the platform's flat 0.25, global routing put 53% of M2's capacity to use and 5% of M7's, and the first
# pass of detailed routing left 57,872 violations, 17,332 of them M2 end-of-line keep-outs (run r4). Less
# capacity on M2 and M3 and more on M4 to M7 moves long wires up and leaves M2 to pin access.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2
